// Acquisition correlator

module whb_correlator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_scan_en,
  input  logic        smp_valid,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,
  input  logic        enable,
  input  logic [19:0] threshold,
  input  logic        ref_we,
  input  logic [4:0]  ref_addr,
  input  logic [31:0] ref_wdata,
  output logic [31:0] ref_rdata,
  input  logic        bnd_valid,
  input  logic        bnd_close,
  input  logic [39:0] bnd_time,
  output logic        det_valid,
  output logic [63:0] det_data,
  output logic        peak_valid,
  output logic [19:0] peak_metric,
  output logic [39:0] peak_time,
  output logic [15:0] peak_freq,
  output logic        peak_seen
);

  localparam int SEGMENTS = 10;
  localparam int FILL_LAST = 269;
  localparam int WINDOW = 269;

  // Each segment stores its own reference parts, and the readback of the
  // addressed word passes along the segments. REF bits 543:540 are not
  // stored and read as zero, as do words past 16.
  logic [31:0] read_chain [SEGMENTS+1];

  assign read_chain[SEGMENTS] = '0;
  assign ref_rdata = read_chain[0];

  // Count the negative reference parts after a write, one tap of every
  // segment per cycle. The 27 cycles fall well inside the fill hold-off.
  // Tap 27 stands for no count, at which the segments add zeros.
  localparam int COUNT_IDLE = 27;

  logic [4:0] count_tap;

  count_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                 count_tap <= 5'(COUNT_IDLE));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_tap <= 5'(COUNT_IDLE);
    end else if (ref_we) begin
      count_tap <= '0;
    end else if (count_tap != 5'(COUNT_IDLE)) begin
      count_tap <= count_tap + 5'd1;
    end
  end

  // Fill count and qualification
  logic       kill;
  logic [8:0] fill_count;
  logic       filled;

  assign kill = ref_we || !enable;
  assign filled = smp_valid && !kill && fill_count == 9'(FILL_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= '0;
    end else if (kill) begin
      fill_count <= '0;
    end else if (smp_valid && fill_count != 9'(FILL_LAST)) begin
      fill_count <= fill_count + 9'd1;
    end
  end

  // Valid and qualify bits, edges 1 to 8
  logic [8:1] stage_valid;
  logic [8:1] stage_qual;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_qual <= '0;
    end else begin
      stage_valid <= {stage_valid[7:1], smp_valid};
      stage_qual <= {stage_qual[7:1] & {7{!kill}}, filled};
    end
  end

  // Quantize and delay to the tap entry
  logic [2:0] input_i [1:4];
  logic [2:0] input_q [1:4];

  always_ff @(posedge clk) begin
    input_i[1] <= smp_i[7:5];
    input_q[1] <= smp_q[7:5];
    for (int s = 2; s <= 4; s++) begin
      input_i[s] <= input_i[s-1];
      input_q[s] <= input_q[s-1];
    end
  end

  // Delay line, clocked only for valid symbols
  logic tap_clk;

  whb_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (stage_valid[4]),
    .test_enable (test_scan_en),
    .gated_clk   (tap_clk)
  );

  logic [2:0] chain_i [SEGMENTS+1];
  logic [2:0] chain_q [SEGMENTS+1];
  logic signed [7:0] sum_s [SEGMENTS];
  logic signed [7:0] sum_t [SEGMENTS];

  assign chain_i[SEGMENTS] = input_i[4];
  assign chain_q[SEGMENTS] = input_q[4];

  for (genvar k = 0; k < SEGMENTS; k++) begin : g_segment
    whb_correlator_segment #(.INDEX(k)) u_segment (
      .clk          (clk),
      .rst_n        (rst_n),
      .tap_clk      (tap_clk),
      .test_scan_en (test_scan_en),
      .ref_we       (ref_we),
      .ref_addr     (ref_addr),
      .ref_wdata    (ref_wdata),
      .read_in      (read_chain[k+1]),
      .read_out     (read_chain[k]),
      .in_i         (chain_i[k+1]),
      .in_q         (chain_q[k+1]),
      .count_tap    (count_tap),
      .out_i        (chain_i[k]),
      .out_q        (chain_q[k]),
      .sum_s        (sum_s[k]),
      .sum_t        (sum_t[k])
    );
  end

  // Segment powers and delayed sums, edge 7
  logic [13:0] s_square [SEGMENTS];
  logic [13:0] t_square [SEGMENTS];
  logic [14:0] power [SEGMENTS];
  logic signed [7:0] late_s [SEGMENTS];
  logic signed [7:0] late_t [SEGMENTS];

  // Each segment sum adds 27 parts of -4 to 3 and a count of at most 27,
  // so it lies within +-108 and its square fits 14 bits. The power then
  // fits 15 bits and the ten-way sum 18.
  for (genvar k = 0; k < SEGMENTS; k++) begin : g_square
    assign s_square[k] = 14'(sum_s[k] * sum_s[k]);
    assign t_square[k] = 14'(sum_t[k] * sum_t[k]);

    sum_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                 $isunknown({sum_s[k], sum_t[k]})
                                 || (sum_s[k] >= -8'sd108 && sum_s[k] <= 8'sd108
                                     && sum_t[k] >= -8'sd108 && sum_t[k] <= 8'sd108));
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SEGMENTS; k++) begin
      power[k] <= 15'(s_square[k]) + 15'(t_square[k]);
      late_s[k] <= sum_s[k];
      late_t[k] <= sum_t[k];
    end
  end

  // Noncoherent sum, |z|^2 = 2(S^2 + T^2)
  logic [17:0] power_sum;
  logic [19:0] metric_sum;

  always_comb begin
    power_sum = '0;
    for (int k = 0; k < SEGMENTS; k++) begin
      power_sum = power_sum + 18'(power[k]);
    end
  end

  assign metric_sum = {1'b0, power_sum, 1'b0};

  logic [19:0] metric;

  always_ff @(posedge clk) begin
    metric <= metric_sum;
  end

  // Timestamps at edges 7 and 8
  logic [39:0] symbol_time;
  logic [39:0] next_time;

  assign next_time = symbol_time + 40'(stage_valid[8]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_time <= '0;
    end else begin
      symbol_time <= next_time;
    end
  end

  // Detection
  logic        det_send;
  logic [8:0]  window_count;
  logic [19:0] last_metric;

  assign det_send = stage_valid[8] && stage_qual[8] && enable && metric > threshold
                    && (window_count == '0 || metric > last_metric);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= '0;
      last_metric <= '0;
      det_valid <= 1'b0;
      det_data <= '0;
    end else begin
      det_valid <= det_send;
      if (det_send) begin
        window_count <= 9'(WINDOW);
        last_metric <= metric;
        det_data <= {4'h2, metric, symbol_time};
      end else if (stage_valid[8] && window_count != '0) begin
        window_count <= window_count - 9'd1;
      end
    end
  end

  // Pending dwell boundary
  logic        pending;
  logic        pending_close;
  logic [39:0] pending_time;
  logic [3:0]  pending_age;
  logic        boundary_reached;
  logic        dwell_switch;

  // The boundary symbol reaches edge 7 at most seven cycles after bnd_valid.
  // The age limit only guards against a boundary time that never arrives.
  assign boundary_reached = pending && stage_valid[7] && next_time == pending_time;
  assign dwell_switch = boundary_reached || (pending && pending_age == 4'hF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_close <= 1'b0;
      pending_time <= '0;
      pending_age <= '0;
    end else if (bnd_valid) begin
      pending <= 1'b1;
      pending_close <= bnd_close;
      pending_time <= bnd_time;
      pending_age <= '0;
    end else begin
      if (dwell_switch) begin
        pending <= 1'b0;
      end
      if (pending) begin
        pending_age <= pending_age + 4'd1;
      end
    end
  end

  // Dwell peak
  logic        peak_update;
  logic [19:0] held_metric;
  logic [39:0] held_time;
  logic        held_seen;
  logic        held_clk;
  logic signed [7:0] held_s [SEGMENTS];
  logic signed [7:0] held_t [SEGMENTS];

  assign peak_update = stage_valid[7] && stage_qual[7] && enable
                       && metric_sum > (dwell_switch ? 20'd0 : held_metric);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_metric <= '0;
      held_time <= '0;
      held_seen <= 1'b0;
    end else begin
      if (peak_update) begin
        held_metric <= metric_sum;
        held_time <= next_time;
      end else if (dwell_switch) begin
        held_metric <= '0;
        held_time <= '0;
      end
      held_seen <= !dwell_switch && (held_seen || det_send);
    end
  end

  whb_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (peak_update),
    .test_enable (test_scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    for (int k = 0; k < SEGMENTS; k++) begin
      held_s[k] <= late_s[k];
      held_t[k] <= late_t[k];
    end
  end

  // Frequency of the closed dwell
  logic [159:0] held_sums;

  always_comb begin
    for (int k = 0; k < SEGMENTS; k++) begin
      held_sums[16*k +: 16] = {held_t[k], held_s[k]};
    end
  end

  whb_freq_estimator u_freq (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_scan_en (test_scan_en),
    .start        (dwell_switch && pending_close),
    .start_metric (held_metric),
    .start_time   (held_time),
    .start_seen   (held_seen || det_send),
    .start_sums   (held_sums),
    .peak_valid   (peak_valid),
    .peak_metric  (peak_metric),
    .peak_time    (peak_time),
    .peak_freq    (peak_freq),
    .peak_seen    (peak_seen)
  );

endmodule
