`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int FLOPS = `SCAN_FLOPS;

  // the longest chain searched for is twice the mean, so a longer one
  // fails as unmeasured
  localparam int BOUND = 2 * ((FLOPS + CHAINS - 1) / CHAINS) + 64;
  localparam int PATTERN = BOUND;
  localparam int CYCLES = PATTERN + BOUND;

  `include "scan_chains.svh"

  logic ck_dev = 1'b0;
  logic ck_bs = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_dev_n = 1'b0;
  logic rst_bs_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic test_occ_sel = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [127:0] phy_rdata;
  logic [15:0] phy_rcrc;
  logic [1:0] phy_rsev;
  logic bl_req_valid;
  logic bl_req_write;
  logic [31:0] bl_req_row;
  logic bl_wb_valid;
  logic [255:0] bl_wb_data;
  logic [1:0] bl_wb_sev;
  logic bl_fill_ready;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  always #0.4445 ck_dev = ~ck_dev;
  always #0.5 ck_bs = ~ck_bs;
  always #5 pclk = ~pclk;

  pickaxe_mdm dut (
    .ck_dev        (ck_dev),
    .ck_bs         (ck_bs),
    .pclk          (pclk),
    .scan_clk      (scan_clk),
    .rst_dev_n     (rst_dev_n),
    .rst_bs_n      (rst_bs_n),
    .presetn       (presetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .test_occ_sel  (test_occ_sel),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .phy_cmd       (24'h0),
    .phy_wdata     (128'h0),
    .phy_wcrc      (16'h0),
    .phy_rdata     (phy_rdata),
    .phy_rcrc      (phy_rcrc),
    .phy_rsev      (phy_rsev),
    .bl_req_valid  (bl_req_valid),
    .bl_req_write  (bl_req_write),
    .bl_req_row    (bl_req_row),
    .bl_req_ready  (1'b0),
    .bl_wb_valid   (bl_wb_valid),
    .bl_wb_data    (bl_wb_data),
    .bl_wb_sev     (bl_wb_sev),
    .bl_wb_ready   (1'b0),
    .bl_fill_valid (1'b0),
    .bl_fill_data  (256'h0),
    .bl_fill_sev   (2'b00),
    .bl_fill_ready (bl_fill_ready),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'h0),
    .apb_pwdata    (32'h0),
    .apb_pstrb     (4'h0),
    .apb_pprot     (3'h0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr)
  );

  bit shifted_in [CHAINS][CYCLES];
  logic seen_out [CHAINS][CYCLES];
  int length [CHAINS];
  bit parity [CHAINS];
  int failures = 0;

  // first cycle at which the chain output differs from its input delayed
  // by the given length and inverted by the given parity
  function automatic int first_mismatch(int chain, int delay, bit invert);
    for (int cycle = delay; cycle < CYCLES; cycle++) begin
      if (seen_out[chain][cycle] !== (shifted_in[chain][cycle - delay] ^ invert)) begin
        return cycle;
      end
    end
    return CYCLES;
  endfunction

  initial begin
    int total;

    // resets at their minimum lengths with every functional clock running
    repeat (300) @(posedge ck_dev);
    rst_dev_n = 1'b1;
    rst_bs_n = 1'b1;
    presetn = 1'b1;
    repeat (20) @(posedge pclk);

    // enter shift with scan_clk low, and pclk low as test_mode moves its mux
    @(negedge pclk);
    test_mode = 1'b1;
    // The clock gates from synthesis are held shut on ENA, so that only SE
    // on scan_en can pass the shift clock to their registers.
    hold_gate_enables();
    #20;
    scan_en = 1'b1;
    #20;

    // shift a random pattern, then zeros, sampling each output after the
    // inputs change and before the rising edge of scan_clk
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_in[chain][cycle] = cycle < PATTERN ? 1'($urandom()) : 1'b0;
        scan_in[chain] = shifted_in[chain][cycle];
      end
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen_out[chain][cycle] = scan_out[chain];
      end
      #2 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end
    #20;
    scan_en = 1'b0;
    #20;
    release_gate_enables();
    test_mode = 1'b0;
    #20;
    if (scan_out !== '0) begin
      $display("error scan_out is %b in functional mode", scan_out);
      failures++;
    end

    // length and inversion by flush, then every bit at that delay
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      for (int delay = 0; delay <= BOUND && length[chain] < 0; delay++) begin
        for (int invert = 0; invert < 2; invert++) begin
          if (length[chain] < 0 && first_mismatch(chain, delay, 1'(invert)) == CYCLES) begin
            length[chain] = delay;
            parity[chain] = 1'(invert);
          end
        end
      end
      if (length[chain] < 0) begin
        $display("error chain %0d: no delay up to %0d cycles passes the pattern", chain, BOUND);
        failures++;
        continue;
      end
      $display("chain %0d length %0d inverted %0d", chain, length[chain], parity[chain]);
      total += length[chain];
      if (length[chain] == 0) begin
        $display("error chain %0d has no flop", chain);
        failures++;
      end
      if (traced_length(chain) < 0) begin
        $display("error chain %0d: the netlist trace does not reach scan_out", chain);
        failures++;
      end else if (length[chain] != traced_length(chain)) begin
        $display("error chain %0d: %0d flops in the netlist trace", chain, traced_length(chain));
        failures++;
      end else if (int'(parity[chain]) != traced_parity(chain)) begin
        $display("error chain %0d: inversion %0d, expected %0d from the netlist", chain, parity[chain],
                 traced_parity(chain));
        failures++;
      end
    end
    $display("total %0d flops in chains, %0d SDFH flops in the netlist", total, FLOPS);
    if (total != FLOPS) begin
      $display("error chain lengths do not add up to the scan flops");
      failures++;
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

  initial begin
    #(500us);
    $display("error watchdog");
    $display("SCAN FAIL");
    $finish;
  end

endmodule
