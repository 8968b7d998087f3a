// Correlator compare testbench

`timescale 1ns / 1ps

module correlator_compare_tb;

  localparam int SEGMENTS = 10;
  localparam int WORDS = 17;
  localparam int LENGTH = 270;
  localparam int SETTLED = 40;
  localparam int MAX_CYCLES = 400000;
  localparam real PI = 3.14159265358979;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [7:0]  smp_i = '0;
  logic [7:0]  smp_q = '0;
  logic        enable = 1'b0;
  logic [19:0] threshold = 20'h10000;
  logic        ref_we = 1'b0;
  logic [4:0]  ref_addr = '0;
  logic [31:0] ref_wdata = '0;
  logic        bnd_valid = 1'b0;
  logic        bnd_close = 1'b0;
  logic [39:0] bnd_time = '0;

  logic [31:0] ref_rdata [2];
  logic        det_valid [2];
  logic [63:0] det_data [2];
  logic        peak_valid [2];
  logic [19:0] peak_metric [2];
  logic [39:0] peak_time [2];
  logic [15:0] peak_freq [2];
  logic        peak_seen [2];

  always #4 clk = ~clk;

  // Design under test and its release 1.0 form, from the same inputs
  whb_correlator dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_scan_en (1'b0),
    .smp_valid    (smp_valid),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .enable       (enable),
    .threshold    (threshold),
    .ref_we       (ref_we),
    .ref_addr     (ref_addr),
    .ref_wdata    (ref_wdata),
    .ref_rdata    (ref_rdata[0]),
    .bnd_valid    (bnd_valid),
    .bnd_close    (bnd_close),
    .bnd_time     (bnd_time),
    .det_valid    (det_valid[0]),
    .det_data     (det_data[0]),
    .peak_valid   (peak_valid[0]),
    .peak_metric  (peak_metric[0]),
    .peak_time    (peak_time[0]),
    .peak_freq    (peak_freq[0]),
    .peak_seen    (peak_seen[0])
  );

  whb_correlator_r10 golden (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_scan_en (1'b0),
    .smp_valid    (smp_valid),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .enable       (enable),
    .threshold    (threshold),
    .ref_we       (ref_we),
    .ref_addr     (ref_addr),
    .ref_wdata    (ref_wdata),
    .ref_rdata    (ref_rdata[1]),
    .bnd_valid    (bnd_valid),
    .bnd_close    (bnd_close),
    .bnd_time     (bnd_time),
    .det_valid    (det_valid[1]),
    .det_data     (det_data[1]),
    .peak_valid   (peak_valid[1]),
    .peak_metric  (peak_metric[1]),
    .peak_time    (peak_time[1]),
    .peak_freq    (peak_freq[1]),
    .peak_seen    (peak_seen[1])
  );

  string       case_name = "unnamed";
  int unsigned random_state = 32'd1;
  int          cycle;
  int          checks;
  int          port_mismatches;
  int          inner_mismatches;
  string       first_port = "";
  string       first_inner = "";
  int          since_write = 0;
  longint      sent;
  int          detections;
  int          summaries;
  int          reads_in_range;
  int          reads_out_of_range;
  int          writes_in_range;
  int          writes_out_of_range;
  bit          checking;

  // Qualified cycles on which some segment sum took an extreme value
  int          seen_high_s;
  int          seen_low_s;
  int          seen_zero_s;
  int          seen_high_t;
  int          seen_low_t;
  int          seen_zero_t;
  int          seen_full_metric;

  function automatic int unsigned random_next();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state >> 8;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic logic [31:0] random_word();
    return {random_next()[15:0], random_next()[15:0]};
  endfunction

  // Record a difference, by name, once per signal and cycle
  function automatic void mismatch(bit port, string name, logic [63:0] got, logic [63:0] expected);
    if (port) begin
      port_mismatches++;
      if (first_port == "") first_port = name;
    end else begin
      inner_mismatches++;
      if (first_inner == "") first_inner = name;
    end
    if (port_mismatches + inner_mismatches <= 20) begin
      $display("compare: cycle %0d: %s %h, release 1.0 %h", cycle, name, got, expected);
    end
  endfunction

  function automatic void compare_port(string name, logic [63:0] got, logic [63:0] expected);
    checks++;
    if (got !== expected) mismatch(1'b1, name, got, expected);
    if ($isunknown(got)) mismatch(1'b1, {name, "_unknown"}, got, expected);
  endfunction

  // Compare every port on the falling edge, when the readback has settled
  always @(negedge clk) begin
    if (checking) begin
      compare_port("ref_rdata", 64'(ref_rdata[0]), 64'(ref_rdata[1]));
      compare_port("det_valid", 64'(det_valid[0]), 64'(det_valid[1]));
      compare_port("det_data", det_data[0], det_data[1]);
      compare_port("peak_valid", 64'(peak_valid[0]), 64'(peak_valid[1]));
      compare_port("peak_metric", 64'(peak_metric[0]), 64'(peak_metric[1]));
      compare_port("peak_time", 64'(peak_time[0]), 64'(peak_time[1]));
      compare_port("peak_freq", 64'(peak_freq[0]), 64'(peak_freq[1]));
      compare_port("peak_seen", 64'(peak_seen[0]), 64'(peak_seen[1]));
      if (det_valid[1] === 1'b1) detections++;
      if (peak_valid[1] === 1'b1) summaries++;
      if (ref_addr < 5'(WORDS)) reads_in_range++;
      else reads_out_of_range++;
    end
  end

  // Compare the metric of qualified symbols and the settled segment sums
  always @(negedge clk) begin
    if (checking && golden.stage_valid[8] && golden.stage_qual[8]) begin
      checks++;
      if (dut.metric !== golden.metric) mismatch(1'b0, "metric", 64'(dut.metric), 64'(golden.metric));
      if (golden.metric == 20'd466560) seen_full_metric++;
    end
  end

  for (genvar k = 0; k < SEGMENTS; k++) begin : g_sums
    always @(negedge clk) begin
      if (checking && since_write > SETTLED && !$isunknown(golden.g_segment[k].u_segment.sum_s)
          && !$isunknown(golden.g_segment[k].u_segment.sum_t)) begin
        logic signed [7:0] s;
        logic signed [7:0] t;
        s = golden.g_segment[k].u_segment.sum_s;
        t = golden.g_segment[k].u_segment.sum_t;
        checks++;
        if (dut.g_segment[k].u_segment.sum_s !== s) begin
          mismatch(1'b0, $sformatf("sum_s[%0d]", k), 64'(dut.g_segment[k].u_segment.sum_s), 64'(s));
        end
        if (dut.g_segment[k].u_segment.sum_t !== t) begin
          mismatch(1'b0, $sformatf("sum_t[%0d]", k), 64'(dut.g_segment[k].u_segment.sum_t), 64'(t));
        end
        if (s == 8'sd108) seen_high_s++;
        if (s == -8'sd108) seen_low_s++;
        if (s == 8'sd0) seen_zero_s++;
        if (t == 8'sd108) seen_high_t++;
        if (t == -8'sd108) seen_low_t++;
        if (t == 8'sd0) seen_zero_t++;
      end
    end
  end

  // Advance one cycle; every input goes back to idle except the levels
  task automatic tick();
    @(posedge clk);
    #1;
    cycle++;
    since_write = ref_we ? 0 : since_write + 1;
    if (smp_valid) sent++;
    smp_valid = 1'b0;
    ref_we = 1'b0;
    bnd_valid = 1'b0;
    ref_addr = 5'(random_range(0, 31));
    if (cycle >= MAX_CYCLES) begin
      $display("compare: watchdog at %0d cycles", cycle);
      finish();
    end
  endtask

  task automatic reset(int cycles);
    rst_n = 1'b0;
    repeat (cycles) tick();
    rst_n = 1'b1;
    since_write = 0;
    sent = 0;
    tick();
  endtask

  task automatic write_word(int word, logic [31:0] data);
    ref_we = 1'b1;
    ref_addr = 5'(word);
    ref_wdata = data;
    if (word < WORDS) writes_in_range++;
    else writes_out_of_range++;
    tick();
  endtask

  task automatic read_all();
    for (int a = 0; a < 32; a++) begin
      ref_addr = 5'(a);
      @(posedge clk);
      #1;
      cycle++;
      since_write++;
    end
  endtask

  task automatic write_reference(logic [543:0] bits);
    for (int w = 0; w < WORDS; w++) begin
      write_word(w, bits[32*w +: 32]);
    end
  endtask

  function automatic logic [543:0] random_reference();
    logic [543:0] bits;
    for (int w = 0; w < WORDS; w++) bits[32*w +: 32] = random_word();
    return bits;
  endfunction

  function automatic logic [543:0] uniform_reference(logic [1:0] part);
    logic [543:0] bits;
    for (int n = 0; n < 272; n++) bits[2*n +: 2] = part;
    return bits;
  endfunction

  // One symbol, with 3 quantized bits per part and random bits below
  task automatic send(int i, int q);
    smp_valid = 1'b1;
    smp_i = {3'(i), 5'(random_next())};
    smp_q = {3'(q), 5'(random_next())};
    tick();
  endtask

  task automatic gap(int percent);
    while (random_range(0, 99) < percent) tick();
  endtask

  // Boundary at a symbol that has just entered, or one never reached
  task automatic boundary(bit close);
    bnd_valid = 1'b1;
    bnd_close = close;
    if (random_range(0, 9) == 0) begin
      bnd_time = {random_word()[7:0], random_word()};
    end else begin
      bnd_time = 40'(sent - longint'(random_range(0, 1)));
    end
  endtask

  // Constant symbols for a full delay line and more
  task automatic constant(int i, int q, int count);
    for (int n = 0; n < count; n++) send(i, q);
  endtask

  task automatic noise(int count, int percent);
    for (int n = 0; n < count; n++) begin
      gap(percent);
      send(random_range(-4, 3), random_range(-4, 3));
    end
  endtask

  // Symbols of the reference, rotated by a step in radians per symbol
  task automatic header(logic [543:0] bits, int amplitude, real rotation, int percent);
    for (int n = 0; n < LENGTH; n++) begin
      real ci;
      real cq;
      real phase;
      int i;
      int q;
      ci = bits[2*n] ? -1.0 : 1.0;
      cq = bits[2*n+1] ? -1.0 : 1.0;
      phase = rotation * n;
      i = int'($floor(amplitude * (ci * $cos(phase) - cq * $sin(phase)) + 0.5));
      q = int'($floor(amplitude * (ci * $sin(phase) + cq * $cos(phase)) + 0.5));
      gap(percent);
      send(i < -4 ? -4 : i > 3 ? 3 : i, q < -4 ? -4 : q > 3 ? 3 : q);
    end
  endtask

  // Extreme segment sums: every tap at magnitude 4, with and against the reference
  task automatic extremes();
    logic [1:0] parts [4] = '{2'b00, 2'b11, 2'b01, 2'b10};
    $display("compare: extreme sums at cycle %0d", cycle);
    for (int p = 0; p < 4; p++) begin
      write_reference(uniform_reference(parts[p]));
      threshold = 20'(random_range(0, 1) ? 466559 : 466560);
      boundary(1'b1);
      constant(-4, -4, LENGTH + 30);
      constant(0, 0, LENGTH + 30);
      constant(3, 3, 40);
      boundary(1'b1);
      constant(-4, 3, LENGTH + 10);
      constant(3, -4, 40);
      boundary(1'b1);
      noise(250, 0);
    end
    threshold = 20'h10000;
  endtask

  // Traffic with REF writes and reads, enable changes and boundaries
  task automatic traffic(int dwells);
    logic [543:0] bits;
    bit busy;
    for (int d = 0; d < dwells; d++) begin
      int length;
      length = random_range(320, 700);
      boundary(random_range(0, 4) != 0);
      case (random_range(0, 3))
        0: threshold = '0;
        1: threshold = 20'(random_range(0, 20000));
        2: threshold = 20'h10000;
        default: threshold = 20'(random_range(0, 466560));
      endcase
      busy = random_range(0, 2) == 0;
      for (int n = 0; n < length; n++) begin
        int event_kind;
        event_kind = busy ? random_range(0, 999) : 1000;
        if (event_kind < 4) begin
          write_word(random_range(0, 31), random_word());
        end else if (event_kind < 6) begin
          // Writes one to 30 cycles apart cross both count windows
          int spacing;
          spacing = random_range(1, 30);
          write_word(random_range(0, 16), random_word());
          repeat (spacing - 1) send(random_range(-4, 3), random_range(-4, 3));
          write_word(random_range(0, 16), random_word());
        end else if (event_kind < 9) begin
          enable = !enable;
        end else if (event_kind < 10) begin
          threshold = 20'(random_range(0, 466560));
        end
        gap(10);
        send(random_range(-4, 3), random_range(-4, 3));
      end
      if (random_range(0, 2) == 0) begin
        bits = random_reference();
        write_reference(bits);
        noise(random_range(0, 40), 20);
        header(bits, random_range(2, 4), 0.002 * random_range(-60, 60), random_range(0, 30));
      end
      enable = 1'b1;
    end
  endtask

  task automatic finish();
    checking = 1'b0;
    $display("compare: %0d cycles, %0d checks, %0d DETECT events, %0d dwell summaries", cycle, checks,
             detections, summaries);
    $display("compare: REF writes %0d in range, %0d past word 16; reads %0d in range, %0d past word 16",
             writes_in_range, writes_out_of_range, reads_in_range, reads_out_of_range);
    $display("compare: qualified cycles with S = 108, -108, 0: %0d %0d %0d; T: %0d %0d %0d; full metric %0d",
             seen_high_s, seen_low_s, seen_zero_s, seen_high_t, seen_low_t, seen_zero_t, seen_full_metric);
    if (port_mismatches + inner_mismatches == 0
        && (seen_high_s == 0 || seen_low_s == 0 || seen_zero_s == 0 || seen_high_t == 0 || seen_low_t == 0
            || seen_zero_t == 0 || seen_full_metric == 0 || detections == 0 || summaries == 0)) begin
      first_inner = "stimulus_short";
      inner_mismatches = 1;
      $display("compare: the stimulus missed an extreme sum, a DETECT event or a summary");
    end
    if (port_mismatches + inner_mismatches == 0) begin
      $display("compare: RESULT PASS case=%s", case_name);
    end else begin
      $display("compare: %0d port and %0d inner mismatches", port_mismatches, inner_mismatches);
      $fatal(1, "compare: RESULT FAIL case=%s checks=%0d reason=%s", case_name,
             port_mismatches + inner_mismatches,
             first_port != "" ? {"mismatch_", first_port} : first_inner == "stimulus_short"
             ? first_inner : {"mismatch_", first_inner});
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", random_state));
    $display("compare: case %s, seed %0d", case_name, random_state);

    repeat (3) @(posedge clk);
    #1;
    checking = 1'b1;
    reset(8);

    $display("compare: REF after reset, writes and reads of every address");
    read_all();
    write_reference(random_reference());
    for (int w = WORDS; w < 32; w++) write_word(w, random_word());
    read_all();
    for (int w = 0; w < 32; w++) write_word(w, ~random_word());
    read_all();

    $display("compare: traffic at cycle %0d", cycle);
    enable = 1'b1;
    traffic(60);
    extremes();

    $display("compare: reset during a count at cycle %0d", cycle);
    write_word(random_range(0, 16), random_word());
    repeat (random_range(2, 20)) send(random_range(-4, 3), random_range(-4, 3));
    reset(3);
    read_all();
    enable = 1'b1;
    traffic(60);
    extremes();
    enable = 1'b0;
    boundary(1'b1);
    noise(300, 20);
    boundary(1'b1);
    noise(300, 0);
    repeat (250) tick();
    finish();
  end

endmodule
