module mdm_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  assign sel_n = ~sel;

  // sel may only change while both clocks are low, because the cell has
  // no glitch protection
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_a),
    .A2 (sel_n),
    .B1 (clk_b),
    .B2 (sel),
    .Y  (clk_out)
  );

endmodule
