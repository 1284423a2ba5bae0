module mdm_tie_cell #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  // kept, so that a metal change can rewire the bit later
  if (VALUE) begin : g_high
    (* keep *) TIEHIx1_ASAP7_75t_L u_tie (
      .H (value)
    );
  end else begin : g_low
    (* keep *) TIELOx1_ASAP7_75t_L u_tie (
      .L (value)
    );
  end

endmodule
