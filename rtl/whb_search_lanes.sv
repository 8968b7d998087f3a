// Period search lanes

module whb_search_lanes #(
  parameter int LANES = 32
) (
  input  logic                 clk,
  input  logic                 test_scan_en,
  input  logic                 clear,
  input  logic                 push,
  input  logic [15:0]          push_data,
  input  logic                 compare,
  input  logic [15:0]          compare_data,
  input  logic [8:0]           allowance,
  output logic [LANES-1:0]     exceeded,
  output logic [LANES*9-1:0]   remaining
);

  logic shift_clk;
  logic count_clk;

  // Clock each register group only in the cycles that load it, which saves
  // a hold multiplexer on every lane flip-flop.
  whb_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (push || clear),
    .test_enable (test_scan_en),
    .gated_clk   (shift_clk)
  );

  whb_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (compare || clear),
    .test_enable (test_scan_en),
    .gated_clk   (count_clk)
  );

  logic [15:0] older       [LANES];
  logic        older_valid [LANES];
  logic [8:0]  budget      [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic mismatch;

    // shift the older signatures, lane k holding lag P0 + k
    always_ff @(posedge shift_clk) begin
      if (lane == 0) begin
        older[lane]       <= push_data;
        older_valid[lane] <= !clear;
      end else begin
        older[lane]       <= older[lane-1];
        older_valid[lane] <= !clear && older_valid[lane-1];
      end
    end

    assign mismatch = older_valid[lane] && (older[lane] != compare_data);

    // spend the mismatch allowance
    always_ff @(posedge count_clk) begin
      if (clear) begin
        budget[lane]   <= allowance;
        exceeded[lane] <= 1'b0;
      end else if (mismatch) begin
        if (budget[lane] == 9'd0) begin
          exceeded[lane] <= 1'b1;
        end else begin
          budget[lane] <= budget[lane] - 9'd1;
        end
      end
    end

    assign remaining[lane*9 +: 9] = budget[lane];
  end

endmodule
