// Reset synchronizer

module whb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic synced_n;

  // Assert at once, release after two edges
  whb_sync_bit #(.RESET_VALUE(1'b0)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (synced_n)
  );

  // Bypass for scan
  assign rst_n_out = test_mode ? rst_n : synced_n;

endmodule
