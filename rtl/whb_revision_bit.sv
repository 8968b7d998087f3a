// Metal revision bit

module whb_revision_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic bit_out
);

  // A library tie cell, which synthesis keeps as a driver and does not fold
  // into the read multiplexer, so that a metal change can move the bit to
  // the other kind of tie
  if (VALUE) begin : g_high
    sg13g2_tiehi u_cell (
      .L_HI (bit_out)
    );
  end else begin : g_low
    sg13g2_tielo u_cell (
      .L_LO (bit_out)
    );
  end

endmodule
