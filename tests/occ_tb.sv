`timescale 1ns / 1fs

module occ_tb;

  localparam realtime DEV_HALF  = 0.4445;
  localparam realtime BS_HALF   = 0.5;
  localparam realtime SCAN_HALF = 5.0;
  localparam realtime SLACK     = 0.001;
  localparam int      CAPTURES  = 24;

  logic ck_dev = 1'b0;
  logic ck_bs = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_dev = 1'b1;
  logic rst_bs = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic test_occ_sel = 1'b0;
  logic scan_in = 1'b0;
  logic dev_clk;
  logic bs_clk;
  int   failures = 0;
  bit   watching = 1'b0;

  always #(DEV_HALF) ck_dev = ~ck_dev;
  always #(BS_HALF) ck_bs = ~ck_bs;

  mdm_occ u_occ_dev (
    .fast_clk  (ck_dev),
    .scan_clk  (scan_clk),
    .rst_fast  (rst_dev),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .select    (~test_occ_sel),
    .clk_out   (dev_clk)
  );

  mdm_occ u_occ_bs (
    .fast_clk  (ck_bs),
    .scan_clk  (scan_clk),
    .rst_fast  (rst_bs),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .select    (test_occ_sel),
    .clk_out   (bs_clk)
  );

  // one scan register per domain, shifting under scan_en and counting otherwise
  logic [7:0] dev_state;
  logic [7:0] bs_state;
  int         dev_edges = 0;
  int         bs_edges = 0;

  always @(posedge dev_clk) begin
    dev_state <= scan_en ? {dev_state[6:0], scan_in} : dev_state + 8'd1;
    dev_edges++;
  end

  always @(posedge bs_clk) begin
    bs_state <= scan_en ? {bs_state[6:0], scan_in} : bs_state + 8'd1;
    bs_edges++;
  end

  // pulse widths
  // every high phase of a controller output must be a full high phase of
  // its fast clock or of scan_clk, and no low phase may be shorter than
  // the fast clock's
  task automatic check_width(input string name, input realtime width, input bit high, input realtime fast_half);
    bit good;
    if (high) begin
      good = (width > fast_half - SLACK && width < fast_half + SLACK) ||
             (width > SCAN_HALF - SLACK && width < SCAN_HALF + SLACK);
    end else begin
      good = width > fast_half - SLACK;
    end
    if (!good) begin
      $display("FAIL %s: %s phase of %0.4f ns at %0.4f ns", name, high ? "high" : "low", width, $realtime);
      failures++;
    end
  endtask

  realtime dev_rise = 0.0;
  realtime dev_fall = 0.0;
  realtime bs_rise = 0.0;
  realtime bs_fall = 0.0;

  always @(dev_clk) begin
    if (watching && dev_clk === 1'b1) begin
      check_width("ck_dev controller", $realtime - dev_fall, 1'b0, DEV_HALF);
    end
    if (watching && dev_clk === 1'b0) begin
      check_width("ck_dev controller", $realtime - dev_rise, 1'b1, DEV_HALF);
    end
    if (watching && dev_clk !== 1'b0 && dev_clk !== 1'b1) begin
      $display("FAIL ck_dev controller output unknown at %0.4f ns", $realtime);
      failures++;
    end
    if (dev_clk === 1'b1) dev_rise = $realtime;
    if (dev_clk === 1'b0) dev_fall = $realtime;
  end

  always @(bs_clk) begin
    if (watching && bs_clk === 1'b1) begin
      check_width("ck_bs controller", $realtime - bs_fall, 1'b0, BS_HALF);
    end
    if (watching && bs_clk === 1'b0) begin
      check_width("ck_bs controller", $realtime - bs_rise, 1'b1, BS_HALF);
    end
    if (watching && bs_clk !== 1'b0 && bs_clk !== 1'b1) begin
      $display("FAIL ck_bs controller output unknown at %0.4f ns", $realtime);
      failures++;
    end
    if (bs_clk === 1'b1) bs_rise = $realtime;
    if (bs_clk === 1'b0) bs_fall = $realtime;
  end

  task automatic scan_pulse(input logic bit_in);
    scan_in = bit_in;
    #(SCAN_HALF);
    scan_clk = 1'b1;
    #(SCAN_HALF);
    scan_clk = 1'b0;
  endtask

  task automatic expect_count(input string what, input int seen, input int wanted);
    if (seen != wanted) begin
      $display("FAIL %s: %0d pulses, expected %0d, at %0.4f ns", what, seen, wanted, $realtime);
      failures++;
    end
  endtask

  task automatic expect_state(input string what, input logic [7:0] seen, input logic [7:0] wanted);
    if (seen !== wanted) begin
      $display("FAIL %s: register holds %h, expected %h, at %0.4f ns", what, seen, wanted, $realtime);
      failures++;
    end
  endtask

  initial begin
    int          dev_before;
    int          bs_before;
    logic [7:0]  pattern;
    logic [7:0]  dev_captured;
    logic [7:0]  bs_captured;
    bit          dev_selected;

    // functional mode
    #20;
    rst_dev = 1'b0;
    rst_bs  = 1'b0;
    #10;
    watching   = 1'b1;
    dev_before = dev_edges;
    bs_before  = bs_edges;
    #(100.0 * 2.0 * DEV_HALF * 10.0);
    expect_count("ck_dev in functional mode", dev_edges - dev_before, 1000);
    expect_count("ck_bs in functional mode", bs_edges - bs_before, 889);

    // into test mode, then shift
    test_mode = 1'b1;
    #30;
    dev_before = dev_edges;
    bs_before  = bs_edges;
    scan_en = 1'b1;
    #1;
    for (int i = 0; i < 8; i++) begin
      scan_pulse(1'b0);
    end
    expect_count("ck_dev first shift", dev_edges - dev_before, 8);
    expect_count("ck_bs first shift", bs_edges - bs_before, 8);

    for (int capture = 0; capture < CAPTURES; capture++) begin
      // load a known pattern
      pattern = 8'($urandom);
      for (int i = 7; i >= 0; i--) begin
        scan_pulse(pattern[i]);
      end
      #1;
      expect_state("ck_dev shift in", dev_state, pattern);
      expect_state("ck_bs shift in", bs_state, pattern);

      // capture, scan_clk low throughout
      test_occ_sel = capture[0];
      dev_selected = ~capture[0];
      #(($urandom % 10000) * 0.001);
      dev_before = dev_edges;
      bs_before  = bs_edges;
      scan_en = 1'b0;
      #(20.0 + ($urandom % 20000) * 0.001);
      expect_count("ck_dev capture burst", dev_edges - dev_before, dev_selected ? 2 : 0);
      expect_count("ck_bs capture burst", bs_edges - bs_before, dev_selected ? 0 : 2);
      dev_captured = pattern + (dev_selected ? 8'd2 : 8'd0);
      bs_captured  = pattern + (dev_selected ? 8'd0 : 8'd2);
      expect_state("ck_dev capture", dev_state, dev_captured);
      expect_state("ck_bs capture", bs_state, bs_captured);

      // back to shift, where the first pulse must shift
      scan_en = 1'b1;
      dev_before = dev_edges;
      bs_before  = bs_edges;
      #(($urandom % 5000) * 0.001);
      scan_pulse(1'b1);
      #1;
      expect_count("ck_dev first shift after capture", dev_edges - dev_before, 1);
      expect_count("ck_bs first shift after capture", bs_edges - bs_before, 1);
      expect_state("ck_dev first shift after capture", dev_state, {dev_captured[6:0], 1'b1});
      expect_state("ck_bs first shift after capture", bs_state, {bs_captured[6:0], 1'b1});
    end

    // back to functional mode
    scan_en = 1'b0;
    #30;
    test_mode = 1'b0;
    #30;
    dev_before = dev_edges;
    bs_before  = bs_edges;
    #(2.0 * DEV_HALF * 100.0);
    expect_count("ck_dev after test mode", dev_edges - dev_before, 100);
    expect_count("ck_bs after test mode", bs_edges - bs_before, 89);

    if (failures == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL %0d", failures);
    end
    $finish;
  end

endmodule
