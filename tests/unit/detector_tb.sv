// Detector unit testbench

module detector_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [7:0]  smp_i = 8'd0;
  logic [7:0]  smp_q = 8'd0;
  logic [39:0] smp_time = 40'd0;
  logic        enable = 1'b0;
  logic [2:0]  shift = 3'd2;

  logic        bnd_valid;
  logic        bnd_close;
  logic [39:0] bnd_time;
  logic [39:0] dwell_start;
  logic [23:0] dwell_length;
  logic [11:0] dwell_power;
  logic        evt_dwell_valid;
  logic [63:0] evt_dwell_data;

  whb_detector dut (.*);

  always #4 clk = !clk;

  // Reference model

  typedef struct {
    logic        close;
    logic [39:0] time_stamp;
    logic [39:0] start;
    logic [23:0] length;
    logic [11:0] power;
    logic [11:0] event_power;
    longint      cycle;
  } boundary_t;

  boundary_t expected[$];
  longint    cycle = 0;
  logic [39:0] next_time = 40'd0;
  int        errors = 0;
  int        boundaries = 0;
  int        first_dwells = 0;
  int        worst_latency = 0;
  int        shortest_dwell = 1 << 30;

  longint model_short;
  longint model_long;
  longint model_count;
  logic [39:0] model_start;
  bit     model_open;

  function automatic logic [11:0] to_float(longint value);
    int exponent = 0;
    if (value >= (longint'(1) << 23)) return 12'hFFF;
    while ((value >> exponent) >= 256) exponent++;
    return {4'(exponent), 8'(value >> exponent)};
  endfunction

  function automatic void model_reset();
    model_short = 0;
    model_long = 0;
    model_count = 0;
    model_open = 1'b0;
  endfunction

  function automatic void model_symbol(int i_value, int q_value, logic [39:0] stamp);
    longint power = i_value * i_value + q_value * q_value;
    longint short_next = model_short + ((16 * power - model_short) >>> 4);
    longint long_next = model_long + ((256 * power - model_long) >>> 8);
    longint scaled = 16 * short_next;
    int     k = (shift == 0) ? 1 : int'(shift);
    bit     mark = 1'b0;
    boundary_t item;
    item.cycle = cycle;
    item.time_stamp = stamp;
    if (!model_open) begin
      item.close = 1'b0;
      item.start = 'x;
      item.length = 'x;
      item.power = 'x;
      item.event_power = 'x;
      expected.push_back(item);
      model_open = 1'b1;
      model_start = stamp;
      model_count = 0;
      mark = 1'b1;
    end else if (model_count >= 320 &&
                 (scaled > long_next + (long_next >> k) || scaled < long_next - (long_next >> k))) begin
      item.close = 1'b1;
      item.start = model_start;
      item.length = (model_count > 24'hFFFFFF) ? 24'hFFFFFF : 24'(model_count);
      item.power = to_float(model_long >> 8);
      item.event_power = to_float(short_next >> 4);
      expected.push_back(item);
      model_start = stamp;
      model_count = 0;
      mark = 1'b1;
    end
    if (model_count < 192) long_next = scaled;
    model_count++;
    model_short = short_next;
    model_long = long_next;
  endfunction

  // Stimulus

  task automatic symbol(real amplitude, real noise, int gap_percent);
    real phase = 6.283185307 * real'($urandom % 10000) / 10000.0;
    int  i_value;
    int  q_value;
    while (($urandom % 100) < gap_percent) begin
      @(negedge clk);
      smp_valid = 1'b0;
    end
    i_value = int'($rtoi(amplitude * $cos(phase) + noise * (real'($urandom % 2001) / 1000.0 - 1.0)));
    q_value = int'($rtoi(amplitude * $sin(phase) + noise * (real'($urandom % 2001) / 1000.0 - 1.0)));
    if (i_value > 127) i_value = 127;
    if (i_value < -128) i_value = -128;
    if (q_value > 127) q_value = 127;
    if (q_value < -128) q_value = -128;
    @(negedge clk);
    smp_valid = 1'b1;
    smp_i = 8'(i_value);
    smp_q = 8'(q_value);
    smp_time = next_time;
    next_time++;
    if (enable) model_symbol(i_value, q_value, smp_time);
  endtask

  task automatic segment(int length, real amplitude, int gap_percent);
    for (int n = 0; n < length; n++) symbol(amplitude, 2.0, gap_percent);
  endtask

  task automatic set_enable(logic value);
    @(negedge clk);
    smp_valid = 1'b0;
    enable = value;
    if (!value) model_reset();
  endtask

  // Output check

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (bnd_valid) begin
      boundary_t item;
      int latency;
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: unexpected boundary at %0d", cycle, bnd_time);
        errors++;
      end else begin
        item = expected.pop_front();
        latency = int'(cycle - item.cycle);
        if (latency > worst_latency) worst_latency = latency;
        if (latency > 6) begin
          $display("ERROR: boundary at %0d came %0d cycles after its symbol", item.time_stamp, latency);
          errors++;
        end
        if (bnd_close !== item.close || bnd_time !== item.time_stamp) begin
          $display("ERROR: boundary close %b time %0d, expected close %b time %0d",
                   bnd_close, bnd_time, item.close, item.time_stamp);
          errors++;
        end else if (item.close) begin
          boundaries++;
          if (dwell_length < shortest_dwell) shortest_dwell = dwell_length;
          if (dwell_start !== item.start || dwell_length !== item.length || dwell_power !== item.power) begin
            $display("ERROR: dwell start %0d length %0d power %h, expected %0d %0d %h",
                     dwell_start, dwell_length, dwell_power, item.start, item.length, item.power);
            errors++;
          end
          if (!evt_dwell_valid || evt_dwell_data !== {4'd1, 8'd0, item.event_power, item.time_stamp}) begin
            $display("ERROR: DWELL event %b %h", evt_dwell_valid, evt_dwell_data);
            errors++;
          end
        end else begin
          first_dwells++;
          if (evt_dwell_valid) begin
            $display("ERROR: DWELL event for the first dwell");
            errors++;
          end
        end
      end
    end else if (evt_dwell_valid) begin
      $display("ERROR: DWELL event without a boundary");
      errors++;
    end
  end

  // Scenario tasks

  int marks_before;

  task automatic expect_marks(string name, int count);
    if (boundaries - marks_before != count) begin
      $display("ERROR: %s gave %0d boundaries, expected %0d", name, boundaries - marks_before, count);
      errors++;
    end else begin
      $display("  %s: %0d boundaries", name, count);
    end
  endtask

  task automatic drain();
    repeat (10) begin
      @(negedge clk);
      smp_valid = 1'b0;
    end
  endtask

  initial begin
    model_reset();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    $display("detector_tb: steps of 12 dB up and down");
    set_enable(1'b1);
    marks_before = boundaries;
    segment(1000, 20.0, 0);
    segment(1000, 80.0, 0);
    segment(1000, 20.0, 0);
    drain();
    expect_marks("12 dB", 2);

    $display("detector_tb: steps of 3 dB with gaps");
    marks_before = boundaries;
    segment(1500, 40.0, 20);
    segment(1500, 56.6, 20);
    segment(1500, 40.0, 20);
    drain();
    expect_marks("3 dB", 3);

    $display("detector_tb: step inside the minimum dwell");
    marks_before = boundaries;
    segment(100, 80.0, 0);
    segment(1000, 20.0, 0);
    drain();
    // A step inside the follow phase is taken into the new dwell's level
    expect_marks("early step", 1);

    $display("detector_tb: shift 0 and 4");
    shift = 3'd0;
    marks_before = boundaries;
    segment(800, 80.0, 0);
    segment(800, 40.0, 0);
    drain();
    shift = 3'd4;
    segment(800, 80.0, 0);
    segment(800, 60.0, 0);
    drain();
    shift = 3'd2;
    $display("  shifts: %0d boundaries", boundaries - marks_before);

    $display("detector_tb: enable dropped inside a dwell");
    segment(200, 20.0, 0);
    set_enable(1'b0);
    segment(300, 80.0, 0);
    set_enable(1'b1);
    marks_before = boundaries;
    segment(600, 80.0, 0);
    segment(600, 20.0, 0);
    drain();
    expect_marks("after enable", 1);

    $display("detector_tb: random levels");
    for (int n = 0; n < 40; n++) begin
      segment(64 + ($urandom % 900), 5.0 + real'($urandom % 110), 10);
    end
    drain();

    if (expected.size() != 0) begin
      $display("ERROR: %0d boundaries never came", expected.size());
      errors++;
    end
    if (first_dwells != 2) begin
      $display("ERROR: %0d first dwells, expected 2", first_dwells);
      errors++;
    end
    if (shortest_dwell < 320) begin
      $display("ERROR: a dwell of %0d symbols", shortest_dwell);
      errors++;
    end
    $display("detector_tb: %0d boundaries, shortest dwell %0d, worst latency %0d cycles",
             boundaries, shortest_dwell, worst_latency);
    if (errors != 0) $fatal(1, "detector_tb: FAILED with %0d errors", errors);
    $display("detector_tb: PASSED");
    $finish;
  end

endmodule
