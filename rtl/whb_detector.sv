// Dwell boundary detector

module whb_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_scan_en,

  input  logic        smp_valid,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,
  input  logic [39:0] smp_time,
  input  logic        enable,
  input  logic [2:0]  shift,

  output logic        bnd_valid,
  output logic        bnd_close,
  output logic [39:0] bnd_time,
  output logic [39:0] dwell_start,
  output logic [23:0] dwell_length,
  output logic [11:0] dwell_power,
  output logic        evt_dwell_valid,
  output logic [63:0] evt_dwell_data
);

  localparam int MIN_DWELL = 320;
  localparam int SETTLE = 192;

  // Power stage

  logic        square_valid;
  logic [14:0] i_square;
  logic [14:0] q_square;
  logic [39:0] square_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= smp_valid && enable;
    end
  end

  // square I and Q
  always_ff @(posedge clk) begin
    i_square    <= 15'($signed(smp_i) * $signed(smp_i));
    q_square    <= 15'($signed(smp_q) * $signed(smp_q));
    square_time <= smp_time;
  end

  // Average stage

  logic        average_valid;
  logic        average_open;
  logic        average_gate;
  logic [23:0] average_index;
  logic [39:0] average_time;
  logic [15:0] long_before;
  logic [19:0] short_average;
  logic [23:0] long_average;
  logic        dwell_open;
  logic [23:0] dwell_count;

  logic [15:0] power;
  logic [19:0] short_next;
  logic [23:0] long_next;
  logic [23:0] symbol_index;
  logic [23:0] count_next;
  logic        settling;
  logic        gate_next;
  logic        boundary;

  assign power = 16'(i_square) + 16'(q_square);

  // Both leaks reduce to x - ceil(x / 2^n) + p, because 2^n * p has no
  // fractional bits for the floor shift to round.
  assign short_next = short_average - 20'(short_average >> 4) - 20'(|short_average[3:0]) + 20'(power);
  assign long_next = long_average - 24'(long_average >> 8) - 24'(|long_average[7:0]) + 24'(power);

  // A boundary found one stage later restarts the count. The symbol it marks
  // is the first of the new dwell, so the one now entering is its second.
  assign symbol_index = boundary ? 24'd1 : dwell_count;
  assign settling = !dwell_open || boundary || (dwell_count < 24'(SETTLE));
  assign gate_next = dwell_open && !boundary && (dwell_count >= 24'(MIN_DWELL));

  // count symbols, saturating
  always_comb begin
    if (!dwell_open) begin
      count_next = 24'd1;
    end else if (boundary) begin
      count_next = 24'd2;
    end else if (&dwell_count) begin
      count_next = dwell_count;
    end else begin
      count_next = dwell_count + 24'd1;
    end
  end

  // mark the valid symbols
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      average_valid <= 1'b0;
      average_open  <= 1'b0;
      average_gate  <= 1'b0;
    end else if (!enable) begin
      average_valid <= 1'b0;
      average_open  <= 1'b0;
      average_gate  <= 1'b0;
    end else begin
      average_valid <= square_valid;
      average_open  <= square_valid && !dwell_open;
      average_gate  <= square_valid && gate_next;
    end
  end

  // Both gates stay open while ENABLE is low, which it is in reset, so the
  // registers take their reset values even in a simulator that sees no
  // falling edge on rst_n.
  logic average_clk;
  logic count_clk;

  whb_clock_gate u_average_gate (
    .clk         (clk),
    .enable      (square_valid || !enable),
    .test_enable (test_scan_en),
    .gated_clk   (average_clk)
  );

  whb_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (square_valid || boundary || !enable),
    .test_enable (test_scan_en),
    .gated_clk   (count_clk)
  );

  // update both averages
  always_ff @(posedge average_clk or negedge rst_n) begin
    if (!rst_n) begin
      short_average <= 20'd0;
      long_average  <= 24'd0;
      dwell_open    <= 1'b0;
    end else if (!enable) begin
      short_average <= 20'd0;
      long_average  <= 24'd0;
      dwell_open    <= 1'b0;
    end else begin
      short_average <= short_next;
      if (settling) begin
        long_average <= {short_next, 4'd0};
      end else begin
        long_average <= long_next;
      end
      dwell_open <= 1'b1;
    end
  end

  // count the symbols of the dwell
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_count <= 24'd0;
    end else if (!enable) begin
      dwell_count <= 24'd0;
    end else if (square_valid) begin
      dwell_count <= count_next;
    end else begin
      // Without a valid symbol the gate opens only on a boundary
      dwell_count <= 24'd1;
    end
  end

  // keep the fields of the symbol
  logic symbol_clk;

  whb_clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (square_valid),
    .test_enable (test_scan_en),
    .gated_clk   (symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    average_index <= symbol_index;
    average_time  <= square_time;
    long_before   <= long_average[23:8];
  end

  // Decision stage

  logic [23:0] short_scaled;
  logic [23:0] margin;
  logic [24:0] upper;
  logic [23:0] lower;
  logic [2:0]  shift_used;
  logic [11:0] event_power;
  logic [11:0] short_float;
  logic [11:0] long_float;

  assign shift_used = (shift == 3'd0) ? 3'd1 : shift;
  assign short_scaled = {short_average, 4'd0};
  assign margin = long_average >> shift_used;
  assign upper = {1'b0, long_average} + {1'b0, margin};
  assign lower = long_average - margin;
  assign boundary = average_valid && average_gate && (({1'b0, short_scaled} > upper) || (short_scaled < lower));

  whb_float12 #(.WIDTH(16)) u_short_float (
    .value  (short_average[19:4]),
    .result (short_float)
  );

  whb_float12 #(.WIDTH(16)) u_long_float (
    .value  (long_before),
    .result (long_float)
  );

  // mark the boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bnd_valid <= 1'b0;
      bnd_close <= 1'b0;
    end else begin
      bnd_valid <= enable && ((average_valid && average_open) || boundary);
      bnd_close <= enable && boundary;
    end
  end

  // bnd_time stays as the start of the open dwell until the next boundary
  logic start_clk;
  logic boundary_clk;

  whb_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (average_valid && (average_open || boundary)),
    .test_enable (test_scan_en),
    .gated_clk   (start_clk)
  );

  whb_clock_gate u_boundary_gate (
    .clk         (clk),
    .enable      (boundary),
    .test_enable (test_scan_en),
    .gated_clk   (boundary_clk)
  );

  always_ff @(posedge start_clk) begin
    bnd_time <= average_time;
  end

  always_ff @(posedge boundary_clk) begin
    dwell_start  <= bnd_time;
    dwell_length <= average_index;
    dwell_power  <= long_float;
    event_power  <= short_float;
  end

  // The first dwell after ENABLE opens without a DWELL event.
  assign evt_dwell_valid = bnd_close;
  assign evt_dwell_data = {4'd1, 8'd0, event_power, bnd_time};

endmodule
