module mdm_occ (
  input  logic fast_clk,
  input  logic scan_clk,
  input  logic rst_fast,
  input  logic test_mode,
  input  logic scan_en,
  input  logic select,
  output logic clk_out
);

  logic test_mode_fast;
  logic select_fast;
  logic scan_en_fast;
  logic scan_en_last;
  logic capture_start;
  logic [1:0] burst;
  logic gate_enable;
  logic fast_leg;

  // test controls into the fast domain
  mdm_sync #(
    .WIDTH (3)
  ) u_test_sync (
    .clk (fast_clk),
    .rst (rst_fast),
    .d   ({test_mode, select, scan_en}),
    .q   ({test_mode_fast, select_fast, scan_en_fast})
  );

  // arm on the fall of scan_en
  assign capture_start = test_mode_fast & select_fast & scan_en_last & ~scan_en_fast;

  always_ff @(posedge fast_clk) begin
    if (rst_fast) begin
      scan_en_last <= 1'b0;
      burst        <= 2'b00;
    end else begin
      scan_en_last <= scan_en_fast;
      burst        <= {burst[0], capture_start};
    end
  end

  // burst gate
  // the gate is open for the two cycles after the arming edge, so the
  // latch passes exactly the next two rising edges in full
  assign gate_enable = ~test_mode_fast | (|burst);

  // test enable is tied low, because a gate opened by shift could still
  // be passing a high phase when scan_en falls, and the mux would cut it
  mdm_clock_gate u_burst_gate (
    .clk_in      (fast_clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .clk_out     (fast_leg)
  );

  // scan_clk is low at every scan_en edge, and so is the closed fast leg
  mdm_clock_mux u_shift_mux (
    .clk_a   (fast_leg),
    .clk_b   (scan_clk),
    .sel     (scan_en),
    .clk_out (clk_out)
  );

endmodule
