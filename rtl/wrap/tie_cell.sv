module tie_cell #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  if (VALUE) begin : g_high
    sg13g2_tiehi u_tie (
      .L_HI (value)
    );
  end else begin : g_low
    sg13g2_tielo u_tie (
      .L_LO (value)
    );
  end

endmodule
