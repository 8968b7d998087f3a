// Peak frequency estimator

module whb_freq_estimator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_scan_en,
  input  logic         start,
  input  logic [19:0]  start_metric,
  input  logic [39:0]  start_time,
  input  logic         start_seen,
  input  logic [159:0] start_sums,
  output logic         peak_valid,
  output logic [19:0]  peak_metric,
  output logic [39:0]  peak_time,
  output logic [15:0]  peak_freq,
  output logic         peak_seen
);

  localparam int SEGMENTS = 10;
  localparam int PRODUCTS = 36;
  localparam int ROTATIONS = 16;

  typedef enum logic [2:0] {
    IDLE,
    MULTIPLY,
    NORMALIZE,
    ROTATE,
    FINISH
  } state_t;

  state_t state;
  logic   estimator_clk;
  logic   load_clk;

  whb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start || state != IDLE),
    .test_enable (test_scan_en),
    .gated_clk   (estimator_clk)
  );

  // Working set, loaded once per closed dwell
  whb_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_scan_en),
    .gated_clk   (load_clk)
  );

  logic signed [7:0] work_s [SEGMENTS];
  logic signed [7:0] work_t [SEGMENTS];

  always_ff @(posedge load_clk) begin
    for (int k = 0; k < SEGMENTS; k++) begin
      work_s[k] <= start_sums[16*k +: 8];
      work_t[k] <= start_sums[16*k+8 +: 8];
    end
  end

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_metric <= '0;
      peak_time <= '0;
      peak_seen <= 1'b0;
    end else begin
      peak_metric <= start_metric;
      peak_time <= start_time;
      peak_seen <= start_seen;
    end
  end

  // With z = (1 + j)(S - jT), z[k]conj(z[k-1]) is twice
  // (S[k]S[k-1] + T[k]T[k-1]) + j(S[k]T[k-1] - T[k]S[k-1]).
  logic [5:0]         step;
  logic [1:0]         phase;
  logic [3:0]         segment;
  logic signed [7:0]  later_s;
  logic signed [7:0]  later_t;
  logic signed [7:0]  factor_a;
  logic signed [7:0]  factor_b;
  logic signed [15:0] product;
  logic [1:0]         product_phase;
  logic               product_valid;

  assign phase = step[1:0];
  assign segment = step[5:2];
  assign later_s = (segment < 4'(SEGMENTS - 1)) ? work_s[segment + 4'd1] : work_s[SEGMENTS-1];
  assign later_t = (segment < 4'(SEGMENTS - 1)) ? work_t[segment + 4'd1] : work_t[SEGMENTS-1];
  assign factor_a = (phase[1] ^ phase[0]) ? later_t : later_s;
  // Steps past the last product read zeros, since their products are dropped
  assign factor_b = (segment >= 4'(SEGMENTS)) ? 8'sd0 : phase[0] ? work_t[segment] : work_s[segment];

  always_ff @(posedge estimator_clk) begin
    product <= factor_a * factor_b;
    product_phase <= phase;
  end

  // One adder each for x, y and the angle serves accumulation,
  // normalization, the quarter turn and the rotations.
  logic signed [21:0] x;
  logic signed [21:0] y;
  logic signed [18:0] angle;
  logic signed [21:0] x_base;
  logic signed [21:0] y_base;
  logic signed [18:0] angle_base;
  logic signed [21:0] x_term;
  logic signed [21:0] y_term;
  logic signed [18:0] angle_term;
  logic               x_subtract;
  logic               y_subtract;
  logic               angle_subtract;
  logic signed [18:0] arctangent;
  logic               x_small;
  logic               y_small;
  logic               vector_zero;

  assign x_small = x[21:18] == {4{x[21]}};
  assign y_small = y[21:18] == {4{y[21]}};
  assign vector_zero = peak_metric == '0 || (x == '0 && y == '0);

  // Angle of 2^-i in units of pi/262144
  always_comb begin
    case (step[3:0])
      4'd0:    arctangent = 19'sd65536;
      4'd1:    arctangent = 19'sd38688;
      4'd2:    arctangent = 19'sd20442;
      4'd3:    arctangent = 19'sd10377;
      4'd4:    arctangent = 19'sd5208;
      4'd5:    arctangent = 19'sd2607;
      4'd6:    arctangent = 19'sd1304;
      4'd7:    arctangent = 19'sd652;
      4'd8:    arctangent = 19'sd326;
      4'd9:    arctangent = 19'sd163;
      4'd10:   arctangent = 19'sd81;
      4'd11:   arctangent = 19'sd41;
      4'd12:   arctangent = 19'sd20;
      4'd13:   arctangent = 19'sd10;
      4'd14:   arctangent = 19'sd5;
      default: arctangent = 19'sd3;
    endcase
  end

  always_comb begin
    x_base = x;
    y_base = y;
    angle_base = angle;
    x_term = '0;
    y_term = '0;
    angle_term = '0;
    x_subtract = 1'b0;
    y_subtract = 1'b0;
    angle_subtract = 1'b0;
    case (state)
      IDLE: begin
        x_base = '0;
        y_base = '0;
      end

      MULTIPLY: begin
        if (product_valid && !product_phase[1]) begin
          x_term = 22'(product);
        end
        if (product_valid && product_phase[1]) begin
          y_term = 22'(product);
          y_subtract = !product_phase[0];
        end
      end

      NORMALIZE: begin
        if (vector_zero) begin
          angle_base = '0;
        end else if (x_small && y_small) begin
          x_term = x;
          y_term = y;
        end else begin
          // Quarter turn toward the positive x axis
          x_base = '0;
          y_base = '0;
          angle_base = '0;
          x_term = y;
          y_term = x;
          angle_term = 19'sd131072;
          x_subtract = y[21];
          y_subtract = !y[21];
          angle_subtract = y[21];
        end
      end

      ROTATE: begin
        x_term = y >>> step[3:0];
        y_term = x >>> step[3:0];
        angle_term = arctangent;
        x_subtract = y[21];
        y_subtract = !y[21];
        angle_subtract = y[21];
      end

      default: begin
      end
    endcase
  end

  always_ff @(posedge estimator_clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
      angle <= '0;
    end else begin
      x <= x_base + (x_term ^ {22{x_subtract}}) + 22'(x_subtract);
      y <= y_base + (y_term ^ {22{y_subtract}}) + 22'(y_subtract);
      angle <= angle_base + (angle_term ^ {19{angle_subtract}}) + 19'(angle_subtract);
    end
  end

  // Sequence
  always_ff @(posedge estimator_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      product_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          step <= '0;
          if (start) begin
            state <= MULTIPLY;
          end
        end

        MULTIPLY: begin
          product_valid <= step < 6'(PRODUCTS);
          step <= step + 6'd1;
          if (step == 6'(PRODUCTS)) begin
            state <= NORMALIZE;
          end
        end

        NORMALIZE: begin
          step <= '0;
          if (vector_zero) begin
            state <= FINISH;
          end else if (!(x_small && y_small)) begin
            state <= ROTATE;
          end
        end

        ROTATE: begin
          step <= step + 6'd1;
          if (step == 6'(ROTATIONS - 1)) begin
            state <= FINISH;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Round to pi/32768
  logic [18:0] angle_rounded;

  assign angle_rounded = angle + 19'sd4;

  always_ff @(posedge estimator_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_freq <= '0;
    end else if (state == FINISH) begin
      peak_freq <= angle_rounded[18:3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
    end else begin
      peak_valid <= state == FINISH;
    end
  end

endmodule
