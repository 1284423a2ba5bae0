module mdm_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  logic first;

  // assertion is synchronous too, because no kit scan flop has an
  // asynchronous reset. the clock must run while the pin is low
  always_ff @(posedge clk) begin
    first   <= ~rst_n_in;
    rst_out <= first;
  end

endmodule
