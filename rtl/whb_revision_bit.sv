// Metal revision bit

module whb_revision_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic bit_out
);

  // Synthesis keeps this border closed, so the bit leaves on a tie cell of
  // its own and a metal change can move it to the other kind of tie.
  assign bit_out = VALUE;

endmodule
