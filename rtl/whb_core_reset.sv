// Core reset sequencer

module whb_core_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic early_rst_n,
  output logic core_rst_n
);

  logic synced_n;
  logic delayed_n;

  // Both edges of the port reset pass two flops, so the assertion also
  // lands on a clock edge and the event registers can clear synchronously
  // one cycle before the asynchronous reset of the core.
  whb_sync_bit u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (synced_n)
  );

  // Delay the core reset by one edge
  always_ff @(posedge clk) begin
    delayed_n <= synced_n;
  end

  // Bypass for scan
  assign early_rst_n = test_mode ? rst_n : synced_n;
  assign core_rst_n  = test_mode ? rst_n : delayed_n;

endmodule
