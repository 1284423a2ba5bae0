`timescale 1ns / 1fs

module occ_netlist_tb;

  parameter int  PULSES    = 2;
  parameter real TOLERANCE = 0.05;

  localparam realtime DEV_HALF  = 0.4445;
  localparam realtime BS_HALF   = 0.5;
  localparam realtime SCAN_HALF = 5.0;
  localparam int      CAPTURES  = 24;
  localparam int      LOAD      = 8;
  localparam realtime FUNC_TIME = 200.0;
  localparam realtime TIME_OUT  = 20000.0;

  localparam int FUNC    = 0;
  localparam int SHIFT   = 1;
  localparam int CAPTURE = 2;

  logic ck_dev = 1'b0;
  logic ck_bs = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_dev_n = 1'b0;
  logic rst_bs_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic test_occ_sel = 1'b0;
  logic clk_dev;
  logic clk_bs;

  always #(DEV_HALF) ck_dev = ~ck_dev;
  always #(BS_HALF) ck_bs = ~ck_bs;

  pickaxe_mdm_occ_cone dut (.*);

`ifdef OCC_SDF
  initial $sdf_annotate(`OCC_SDF, dut);
`endif

  // per controller, 0 for ck_dev and 1 for ck_bs
  string   names [2] = '{"ck_dev", "ck_bs"};
  realtime halves [2] = '{DEV_HALF, BS_HALF};
  logic    outputs [2];
  logic    pins [2];

  assign outputs[0] = clk_dev;
  assign outputs[1] = clk_bs;
  assign pins[0] = ck_dev;
  assign pins[1] = ck_bs;

  int      window = FUNC;
  bit      watching = 1'b0;
  int      misses [2] = '{0, 0};
  int      runts [2] = '{0, 0};
  int      func_pulses [2] = '{0, 0};
  int      shift_pulses [2] = '{0, 0};
  int      burst_pulses [2] = '{0, 0};
  int      leaked [2] = '{0, 0};
  realtime pin_rise [2] = '{0.0, 0.0};
  realtime pin_fall [2] = '{0.0, 0.0};
  realtime rise_delay [2] = '{0.0, 0.0};
  realtime fall_delay [2] = '{0.0, 0.0};
  realtime fast_widest [2] = '{0.0, 0.0};
  realtime fast_narrowest [2] = '{1.0e9, 1.0e9};
  realtime scan_widest [2] = '{0.0, 0.0};
  realtime scan_narrowest [2] = '{1.0e9, 1.0e9};
  realtime low_narrowest [2] = '{1.0e9, 1.0e9};

  function automatic bit near(realtime width, realtime nominal);
    return width >= nominal * (1.0 - TOLERANCE) && width <= nominal * (1.0 + TOLERANCE);
  endfunction

  task automatic miss(int k, string what);
    if (misses[k] < 20) begin
      $display("miss %s %s at %0.4f ns", names[k], what, $realtime);
    end
    misses[k]++;
  endtask

  // pulse classification
  // a high phase is sorted by the window at its rising edge, since its fall
  // may come after the stimulus has moved on
  for (genvar k = 0; k < 2; k++) begin : g_watch
    realtime rise = 0.0;
    realtime fall = 0.0;
    int      rise_window = FUNC;

    always @(posedge pins[k]) pin_rise[k] = $realtime;
    always @(negedge pins[k]) pin_fall[k] = $realtime;

    always @(outputs[k]) begin
      if (watching && outputs[k] !== 1'b0 && outputs[k] !== 1'b1) begin
        miss(k, "output unknown");
      end

      if (outputs[k] === 1'b1) begin
        if (watching) begin
          if ($realtime - fall < low_narrowest[k]) low_narrowest[k] = $realtime - fall;
          if ($realtime - fall < halves[k] * (1.0 - TOLERANCE)) begin
            runts[k]++;
            miss(k, $sformatf("runt low phase of %0.4f ns", $realtime - fall));
          end
          if (window == FUNC) rise_delay[k] = $realtime - pin_rise[k];
        end
        rise = $realtime;
        rise_window = window;
      end

      if (outputs[k] === 1'b0) begin
        if (watching) begin
          classify(k, $realtime - rise, rise_window);
          if (rise_window == FUNC) fall_delay[k] = $realtime - pin_fall[k];
        end
        fall = $realtime;
      end
    end
  end

  task automatic classify(int k, realtime width, int in_window);
    bit fast = near(width, halves[k]);
    bit scan = near(width, SCAN_HALF);
    if (fast) begin
      if (width > fast_widest[k]) fast_widest[k] = width;
      if (width < fast_narrowest[k]) fast_narrowest[k] = width;
    end
    if (scan) begin
      if (width > scan_widest[k]) scan_widest[k] = width;
      if (width < scan_narrowest[k]) scan_narrowest[k] = width;
    end
    if (!fast && !scan) begin
      runts[k]++;
      miss(k, $sformatf("runt high phase of %0.4f ns", width));
    end else if (in_window == FUNC) begin
      if (fast) func_pulses[k]++;
      else miss(k, "scan_clk pulse in functional mode");
    end else if (in_window == SHIFT) begin
      if (scan) shift_pulses[k]++;
      else miss(k, "fast pulse in shift");
    end else begin
      if (fast) burst_pulses[k]++;
      else begin
        leaked[k]++;
        miss(k, "scan_clk pulse passed in capture");
      end
    end
  endtask

  task automatic scan_pulse();
    #(SCAN_HALF);
    scan_clk = 1'b1;
    #(SCAN_HALF);
    scan_clk = 1'b0;
  endtask

  // scan_en moves 1 to 4 ns after a fall of scan_clk at the pins
  task automatic settle();
    #(1.0 + ($urandom % 3000) * 0.001);
  endtask

  function automatic string verdict(bit good);
    string word;
    word = good ? "PASS" : "FAIL";
    return word;
  endfunction

  initial begin
    #(TIME_OUT);
    $display("FAIL time-out after %0.1f ns", TIME_OUT);
    $display("TEST FAIL");
    $finish;
  end

  int shifted = 0;
  int selected [2] = '{0, 0};
  int bursts_good [2] = '{0, 0};
  int other_good [2] = '{0, 0};
  int switches = 0;
  bit annotated = 1'b0;
  string annotation = ", zero delay";
  int func_before [2];
  int func_seen [2];
  int burst_before [2];
  int failures = 0;
  int own;
  int seen;
  bit good;

  initial begin
`ifdef OCC_SDF
    annotated  = 1'b1;
    annotation = ", delays annotated";
`endif

    // reset with the clocks running
    #20;
    rst_dev_n = 1'b1;
    rst_bs_n  = 1'b1;
    #20;
    watching = 1'b1;

    // functional mode
    for (int k = 0; k < 2; k++) begin
      func_before[k] = func_pulses[k];
    end
    #(FUNC_TIME);
    for (int k = 0; k < 2; k++) begin
      func_seen[k] = func_pulses[k] - func_before[k];
    end

    // into test mode, then shift
    test_mode = 1'b1;
    #30;
    scan_en = 1'b1;
    window  = SHIFT;
    switches++;
    settle();
    for (int i = 0; i < LOAD; i++) begin
      scan_pulse();
    end
    shifted += LOAD;

    for (int capture = 0; capture < CAPTURES; capture++) begin

      // capture, with one scan_clk pulse somewhere in it for the pclk domain
      own = capture % 2;
      test_occ_sel = own[0];
      settle();
      for (int k = 0; k < 2; k++) begin
        burst_before[k] = burst_pulses[k];
      end
      scan_en = 1'b0;
      window  = CAPTURE;
      switches++;
      #(1.0 + ($urandom % 11000) * 0.001);
      scan_pulse();
      #(12.0);
      for (int k = 0; k < 2; k++) begin
        seen = burst_pulses[k] - burst_before[k];
        if (k == own) begin
          selected[k]++;
          if (seen == PULSES) bursts_good[k]++;
          else miss(k, $sformatf("capture %0d gave %0d full-width pulses, expected %0d", capture, seen, PULSES));
        end else begin
          if (seen == 0) other_good[k]++;
          else miss(k, $sformatf("capture %0d of the other domain gave %0d pulses", capture, seen));
        end
      end

      // back to shift and load the next pattern
      scan_en = 1'b1;
      window  = SHIFT;
      switches++;
      settle();
      for (int i = 0; i < LOAD; i++) begin
        scan_pulse();
      end
      shifted += LOAD;
    end

    // functional mode again
    settle();
    scan_en = 1'b0;
    window  = CAPTURE;
    #30;
    test_mode = 1'b0;
    window    = FUNC;
    #(FUNC_TIME);
    watching = 1'b0;
    #5;

    for (int k = 0; k < 2; k++) begin
      // functional clock and annotation
      good = func_seen[k] >= $rtoi(FUNC_TIME / (2.0 * halves[k])) - 1 &&
             func_seen[k] <= $rtoi(FUNC_TIME / (2.0 * halves[k])) + 1 &&
             (annotated ? rise_delay[k] > 0.001 : rise_delay[k] < 0.001);
      $display("%s %s functional: %0d full pulses in %0.0f ns, pin to output %0.1f ps rise and %0.1f ps fall%s",
               verdict(good), names[k], func_seen[k], FUNC_TIME, rise_delay[k] * 1000.0, fall_delay[k] * 1000.0,
               annotation);
      failures += !good;

      good = bursts_good[k] == selected[k] && selected[k] > 0;
      $display("%s %s capture: %0d of %0d captures gave exactly %0d full-width pulses, high %0.1f to %0.1f ps against %0.1f ps +-%0.0f%%",
               verdict(good), names[k], bursts_good[k], selected[k], PULSES, fast_narrowest[k] * 1000.0,
               fast_widest[k] * 1000.0, halves[k] * 1000.0, TOLERANCE * 100.0);
      failures += !good;

      good = other_good[k] == CAPTURES - selected[k] && leaked[k] == 0;
      $display("%s %s other domain: %0d of %0d captures of the other domain without a pulse, %0d scan_clk pulses passed in capture",
               verdict(good), names[k], other_good[k], CAPTURES - selected[k], leaked[k]);
      failures += !good;

      good = runts[k] == 0;
      $display("%s %s switches: %0d runts over %0d switches between shift and capture, narrowest low phase %0.1f ps",
               verdict(good), names[k], runts[k], switches, low_narrowest[k] * 1000.0);
      failures += !good;

      good = shift_pulses[k] == shifted;
      $display("%s %s shift: %0d scan_clk pulses passed of %0d, high %0.1f to %0.1f ps against %0.1f ps +-%0.0f%%",
               verdict(good), names[k], shift_pulses[k], shifted, scan_narrowest[k] * 1000.0,
               scan_widest[k] * 1000.0, SCAN_HALF * 1000.0, TOLERANCE * 100.0);
      failures += !good;

      failures += misses[k] > 0;
    end

    if (failures == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
