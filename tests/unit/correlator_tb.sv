// Correlator unit testbench

`timescale 1ns / 1ps

module correlator_tb;

  localparam int MAX_CYCLES = 80000;
  localparam int SEGMENTS = 10;
  localparam int LENGTH = 270;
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
  logic [31:0] ref_rdata;
  logic        bnd_valid = 1'b0;
  logic        bnd_close = 1'b0;
  logic [39:0] bnd_time = '0;
  logic        det_valid;
  logic [63:0] det_data;
  logic        peak_valid;
  logic [19:0] peak_metric;
  logic [39:0] peak_time;
  logic [15:0] peak_freq;
  logic        peak_seen;

  always #4 clk = ~clk;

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
    .ref_rdata    (ref_rdata),
    .bnd_valid    (bnd_valid),
    .bnd_close    (bnd_close),
    .bnd_time     (bnd_time),
    .det_valid    (det_valid),
    .det_data     (det_data),
    .peak_valid   (peak_valid),
    .peak_metric  (peak_metric),
    .peak_time    (peak_time),
    .peak_freq    (peak_freq),
    .peak_seen    (peak_seen)
  );

  // Reference model state
  int          cycle;
  int          errors;
  int unsigned random_state = 32'h1234_5678;
  bit          reference [540];
  int          line_i [LENGTH];
  int          line_q [LENGTH];
  int          fill;
  longint      next_timestamp;

  bit          rec_valid [MAX_CYCLES];
  bit          rec_kill [MAX_CYCLES];
  bit          rec_enable [MAX_CYCLES];
  bit          rec_filled [MAX_CYCLES];
  int          rec_metric [MAX_CYCLES];
  int          rec_threshold [MAX_CYCLES];
  longint      rec_time [MAX_CYCLES];
  int          rec_re [MAX_CYCLES][SEGMENTS];
  int          rec_im [MAX_CYCLES][SEGMENTS];

  bit          expect_det [MAX_CYCLES];
  logic [63:0] expect_data [MAX_CYCLES];
  int          window;
  int          last_metric;
  int          det_count;
  int          last_det_metric;
  longint      last_det_time;
  int          last_det_cycle;

  // Dwells, numbered from 1 at each boundary
  int          boundary_count;
  longint      boundary_time [64];
  bit          boundary_close [64];
  int          boundary_cycle [64];
  int          dwell_metric [64];
  longint      dwell_peak_time [64];
  bit          dwell_seen [64];
  int          dwell_re [64][SEGMENTS];
  int          dwell_im [64][SEGMENTS];
  int          finalized;

  int          expect_metric [$];
  longint      expect_time [$];
  int          expect_freq [$];
  bit          expect_seen [$];
  int          expect_deadline [$];
  int          peak_count;
  int          last_peak_freq;
  int          last_peak_metric;
  int          last_peak_cycle;

  int          schedule_cycle = -1;
  longint      schedule_time;
  bit          schedule_close;
  bit          mark_next;
  bit          mark_close;

  function automatic int unsigned random_next();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state >> 8;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic int quantize(logic [7:0] value);
    return int'($signed(value[7:5]));
  endfunction

  // Compute z and the metric of the current delay line
  task automatic model_metric(output int metric, output int re [SEGMENTS], output int im [SEGMENTS]);
    metric = 0;
    for (int k = 0; k < SEGMENTS; k++) begin
      re[k] = 0;
      im[k] = 0;
      for (int n = 27 * k; n < 27 * k + 27; n++) begin
        int ci;
        int cq;
        ci = reference[2*n] ? -1 : 1;
        cq = reference[2*n+1] ? -1 : 1;
        re[k] += line_i[n] * ci + line_q[n] * cq;
        im[k] += line_q[n] * ci - line_i[n] * cq;
      end
      metric += re[k] * re[k] + im[k] * im[k];
    end
  endtask

  function automatic int model_freq(int metric, int re [SEGMENTS], int im [SEGMENTS]);
    longint wr;
    longint wi;
    real angle;
    wr = 0;
    wi = 0;
    for (int k = 1; k < SEGMENTS; k++) begin
      wr += re[k] * re[k-1] + im[k] * im[k-1];
      wi += im[k] * re[k-1] - re[k] * im[k-1];
    end
    if (metric == 0 || (wr == 0 && wi == 0)) begin
      return 0;
    end
    angle = $atan2(real'(wi), real'(wr)) * 32768.0 / PI;
    return int'($floor(angle + 0.5));
  endfunction

  function automatic int freq_distance(int a, int b);
    int d;
    d = (a - b) & 16'hFFFF;
    if (d >= 32768) begin
      d = 65536 - d;
    end
    return d;
  endfunction

  // Record this cycle's inputs in the model
  task automatic record_inputs();
    int c;
    c = cycle;
    rec_valid[c] = smp_valid;
    rec_kill[c] = ref_we || !enable;
    rec_enable[c] = enable;
    rec_threshold[c] = int'(threshold);
    rec_filled[c] = smp_valid && !rec_kill[c] && fill == 269;
    if (rec_kill[c]) begin
      fill = 0;
    end else if (smp_valid && fill != 269) begin
      fill++;
    end
    if (smp_valid) begin
      int re [SEGMENTS];
      int im [SEGMENTS];
      for (int n = 0; n < LENGTH - 1; n++) begin
        line_i[n] = line_i[n+1];
        line_q[n] = line_q[n+1];
      end
      line_i[LENGTH-1] = quantize(smp_i);
      line_q[LENGTH-1] = quantize(smp_q);
      model_metric(rec_metric[c], re, im);
      rec_re[c] = re;
      rec_im[c] = im;
      rec_time[c] = next_timestamp;
      if (mark_next) begin
        mark_next = 1'b0;
        schedule_cycle = c + random_range(1, 6);
        schedule_time = next_timestamp;
        schedule_close = mark_close;
      end
      next_timestamp++;
    end
    if (ref_we && ref_addr < 17) begin
      for (int b = 0; b < 32; b++) begin
        if (32 * ref_addr + b < 540) begin
          reference[32*ref_addr+b] = ref_wdata[b];
        end
      end
    end
    if (bnd_valid) begin
      boundary_count++;
      boundary_time[boundary_count] = bnd_time;
      boundary_close[boundary_count] = bnd_close;
      boundary_cycle[boundary_count] = c;
      dwell_metric[boundary_count] = 0;
      dwell_peak_time[boundary_count] = 0;
      dwell_seen[boundary_count] = 1'b0;
    end
  endtask

  // Decide the symbol that reaches the compare stage in this cycle
  task automatic evaluate();
    int c;
    int m;
    bit peak_ok;
    bit det_ok;
    bit send;
    int dwell;
    m = cycle;
    c = m - 8;
    if (c >= 0 && rec_valid[c]) begin
      peak_ok = rec_filled[c] && rec_enable[c+7];
      det_ok = rec_filled[c] && rec_enable[m];
      for (int j = c + 1; j <= c + 6; j++) begin
        peak_ok &= !rec_kill[j];
      end
      for (int j = c + 1; j <= c + 7; j++) begin
        det_ok &= !rec_kill[j];
      end
      send = det_ok && rec_metric[c] > rec_threshold[m] && (window == 0 || rec_metric[c] > last_metric);
      if (send) begin
        window = 269;
        last_metric = rec_metric[c];
      end else if (window != 0) begin
        window--;
      end
      expect_det[m+1] = send;
      expect_data[m+1] = {4'h2, 20'(rec_metric[c]), 40'(rec_time[c])};
      dwell = 0;
      for (int j = 1; j <= boundary_count; j++) begin
        if (boundary_time[j] <= rec_time[c]) begin
          dwell = j;
        end
      end
      if (dwell != 0) begin
        if (peak_ok && rec_metric[c] > dwell_metric[dwell]) begin
          dwell_metric[dwell] = rec_metric[c];
          dwell_peak_time[dwell] = rec_time[c];
          dwell_re[dwell] = rec_re[c];
          dwell_im[dwell] = rec_im[c];
        end
        if (send) begin
          dwell_seen[dwell] = 1'b1;
        end
      end
    end
    while (finalized < boundary_count && boundary_cycle[finalized+1] + 8 <= m) begin
      finalized++;
      if (boundary_close[finalized] && finalized > 1) begin
        expect_metric.push_back(dwell_metric[finalized-1]);
        expect_time.push_back(dwell_peak_time[finalized-1]);
        expect_seen.push_back(dwell_seen[finalized-1]);
        expect_freq.push_back(model_freq(dwell_metric[finalized-1], dwell_re[finalized-1], dwell_im[finalized-1]));
        expect_deadline.push_back(boundary_cycle[finalized] + 200);
      end
    end
  endtask

  task automatic compare();
    if (det_valid !== expect_det[cycle]) begin
      $display("ERROR: cycle %0d: det_valid %b, expected %b", cycle, det_valid, expect_det[cycle]);
      errors++;
    end else if (det_valid && det_data !== expect_data[cycle]) begin
      $display("ERROR: cycle %0d: det_data %h, expected %h", cycle, det_data, expect_data[cycle]);
      errors++;
    end
    if (det_valid) begin
      det_count++;
      last_det_metric = int'(det_data[59:40]);
      last_det_time = longint'(det_data[39:0]);
      last_det_cycle = cycle;
    end
    if (peak_valid) begin
      if (expect_metric.size() == 0) begin
        $display("ERROR: cycle %0d: peak_valid without a closed dwell", cycle);
        errors++;
      end else begin
        int metric;
        longint peak_at;
        int freq;
        bit seen;
        int deadline;
        metric = expect_metric.pop_front();
        peak_at = expect_time.pop_front();
        freq = expect_freq.pop_front();
        seen = expect_seen.pop_front();
        deadline = expect_deadline.pop_front();
        if (peak_metric !== 20'(metric) || peak_time !== 40'(peak_at) || peak_seen !== seen) begin
          $display("ERROR: cycle %0d: peak %0d at %0d seen %b, expected %0d at %0d seen %b",
                 cycle, peak_metric, peak_time, peak_seen, metric, peak_at, seen);
          errors++;
        end
        if (freq_distance(int'(peak_freq), freq) > 4) begin
          $display("ERROR: cycle %0d: peak_freq %0d, expected %0d", cycle, $signed(peak_freq), freq);
          errors++;
        end
        if (cycle > deadline) begin
          $display("ERROR: cycle %0d: peak_valid later than 200 cycles after the boundary", cycle);
          errors++;
        end
        peak_count++;
        last_peak_freq = int'($signed(peak_freq));
        last_peak_metric = int'(peak_metric);
        last_peak_cycle = cycle;
      end
    end
  endtask

  // Advance one cycle with the inputs as set
  task automatic step();
    bnd_valid = (cycle == schedule_cycle);
    bnd_time = schedule_time;
    bnd_close = schedule_close;
    record_inputs();
    evaluate();
    @(posedge clk);
    #1;
    cycle++;
    ref_we = 1'b0;
    compare();
  endtask

  task automatic send(logic [7:0] i, logic [7:0] q);
    smp_valid = 1'b1;
    smp_i = i;
    smp_q = q;
    step();
    smp_valid = 1'b0;
  endtask

  task automatic idle(int count);
    for (int n = 0; n < count; n++) begin
      step();
    end
  endtask

  // Send with a random gap before each symbol
  int gap_percent;

  task automatic send_gapped(logic [7:0] i, logic [7:0] q);
    while (random_range(0, 99) < gap_percent) begin
      step();
    end
    send(i, q);
  endtask

  task automatic noise(int count, int amplitude);
    for (int n = 0; n < count; n++) begin
      send_gapped(8'(random_range(-amplitude, amplitude)), 8'(random_range(-amplitude, amplitude)));
    end
  endtask

  function automatic logic [7:0] clamp(real value);
    int v;
    v = int'($floor(value + 0.5));
    if (v > 127) v = 127;
    if (v < -128) v = -128;
    return 8'(v);
  endfunction

  // Header symbols first to last, rotated by a step in radians per symbol
  task automatic header(int first, int last, int amplitude, real rotation);
    for (int n = first; n <= last; n++) begin
      real ci;
      real cq;
      real phase;
      ci = reference[2*n] ? -1.0 : 1.0;
      cq = reference[2*n+1] ? -1.0 : 1.0;
      phase = rotation * n;
      send_gapped(clamp(amplitude * (ci * $cos(phase) - cq * $sin(phase))),
                  clamp(amplitude * (ci * $sin(phase) + cq * $cos(phase))));
    end
  endtask

  task automatic write_reference(int word, logic [31:0] data);
    ref_we = 1'b1;
    ref_addr = 5'(word);
    ref_wdata = data;
    step();
  endtask

  task automatic load_random_reference();
    for (int w = 0; w < 17; w++) begin
      logic [31:0] data;
      data = {random_next()[15:0], random_next()[15:0]};
      if (w == 16) data[31:28] = '0;
      write_reference(w, data);
    end
  endtask

  // Every segment the same 27 symbols, for strong sidelobes
  task automatic load_periodic_reference();
    logic [53:0] pattern;
    logic [543:0] bits;
    pattern = {random_next()[21:0], random_next()[15:0], random_next()[15:0]};
    bits = '0;
    for (int k = 0; k < SEGMENTS; k++) begin
      bits[54*k +: 54] = pattern;
    end
    for (int w = 0; w < 17; w++) begin
      write_reference(w, bits[32*w +: 32]);
    end
  endtask

  // Boundary at the next symbol sent
  task automatic boundary(bit close);
    mark_next = 1'b1;
    mark_close = close;
  endtask

  task automatic check(bit condition, string message);
    if (condition) begin
      $display("  pass: %s", message);
    end else begin
      $display("  FAIL: %s", message);
      errors++;
    end
  endtask

  int count_before;
  int peaks_before;
  real rotations [8] = '{0.004, -0.006, 0.011, -0.017, 0.025, 0.05, -0.09, 0.105};

  initial begin
    if ($value$plusargs("seed=%d", random_state)) begin
      $display("seed %0d", random_state);
    end
    gap_percent = 0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    idle(4);

    $display("reference write and read back");
    load_random_reference();
    begin
      bit same;
      same = 1'b1;
      for (int w = 0; w < 17; w++) begin
        ref_addr = 5'(w);
        #1;
        for (int b = 0; b < 32; b++) begin
          if (ref_rdata[b] !== (32 * w + b < 540 ? reference[32*w+b] : 1'b0)) same = 1'b0;
        end
      end
      check(same, "REF words read back");
    end

    $display("known header, continuous input");
    enable = 1'b1;
    boundary(1'b0);
    noise(400, 40);
    count_before = det_count;
    header(0, 269, 96, 0.0);
    noise(20, 40);
    check(det_count == count_before + 1, "one DETECT for the header");
    check(last_det_metric == 262440, $sformatf("metric %0d is 10 x 162^2", last_det_metric));
    check(last_det_time == next_timestamp - 21, "timestamp of the last header symbol");
    noise(300, 40);

    $display("known header with gaps in smp_valid");
    gap_percent = 40;
    count_before = det_count;
    header(0, 269, 96, 0.0);
    noise(30, 40);
    check(det_count == count_before + 1, "one DETECT despite gaps");
    check(last_det_metric == 262440, "metric unchanged by gaps");
    noise(300, 40);
    gap_percent = 0;

    $display("latency from smp_valid to det_valid");
    begin
      int sent_cycle;
      int seen_cycle;
      header(0, 269, 96, 0.0);
      sent_cycle = cycle - 1;
      seen_cycle = -1;
      for (int n = 0; n < 12; n++) begin
        if (det_valid && seen_cycle < 0) seen_cycle = cycle;
        step();
      end
      check(seen_cycle - sent_cycle == 9, $sformatf("det_valid %0d cycles after the symbol", seen_cycle - sent_cycle));
    end
    noise(300, 40);

    $display("frequency of rotated headers");
    boundary(1'b1);
    noise(20, 30);
    idle(150);
    for (int r = 0; r < 8; r++) begin
      peaks_before = peak_count;
      noise(random_range(20, 200), 30);
      header(0, 269, 90, rotations[r]);
      noise(20, 30);
      boundary(1'b1);
      noise(20, 30);
      idle(150);
      check(peak_count == peaks_before + 1, "one summary per closed dwell");
      $display("  step %0.3f rad: freq %0d, ideal %0.1f", rotations[r], last_peak_freq,
               rotations[r] * 27.0 * 32768.0 / PI);
    end

    $display("second peak while the estimate runs");
    boundary(1'b1);
    noise(100, 30);
    header(0, 269, 50, 0.02);
    header(0, 229, 110, -0.04);
    boundary(1'b1);
    peaks_before = peak_count;
    header(230, 269, 110, -0.04);
    noise(5, 30);
    idle(150);
    check(peak_count == peaks_before + 1, "closed dwell reported once");
    check(last_det_cycle < last_peak_cycle, "stronger header detected before the closed dwell was reported");
    check(last_peak_metric < last_det_metric, $sformatf("closed dwell keeps its own peak %0d, below %0d",
                                                        last_peak_metric, last_det_metric));
    boundary(1'b1);
    noise(100, 30);
    idle(150);
    check(last_peak_metric == last_det_metric, "the stronger peak goes to the next dwell");

    $display("disable during a header");
    count_before = det_count;
    header(0, 269, 96, 0.0);
    noise(300, 40);
    check(det_count == count_before + 1, "header detected with the correlator enabled");
    count_before = det_count;
    header(0, 129, 96, 0.0);
    enable = 1'b0;
    header(130, 132, 96, 0.0);
    enable = 1'b1;
    header(133, 269, 96, 0.0);
    noise(40, 40);
    check(det_count == count_before, "no phantom DETECT after re-enable mid-header");
    noise(100, 40);
    header(0, 269, 96, 0.0);
    noise(20, 40);
    check(det_count == count_before + 1, "header after the hold-off is detected");
    enable = 1'b0;
    noise(5, 40);
    enable = 1'b1;
    count_before = det_count;
    header(0, 269, 96, 0.0);
    noise(20, 40);
    check(det_count == count_before + 1, "header of exactly the first 270 enabled symbols is detected");
    noise(300, 40);
    header(0, 0, 96, 0.0);
    enable = 1'b0;
    step();
    enable = 1'b1;
    count_before = det_count;
    header(1, 269, 96, 0.0);
    noise(20, 40);
    check(det_count == count_before, "header that began one symbol before the rise is not detected");
    count_before = det_count;
    noise(300, 40);
    header(0, 199, 96, 0.0);
    ref_we = 1'b1;
    ref_addr = 5'd3;
    ref_wdata = {random_next()[15:0], random_next()[15:0]};
    header(200, 269, 96, 0.0);
    noise(20, 40);
    check(det_count == count_before, "no DETECT after a REF write mid-header");
    noise(300, 40);

    $display("replacement rule with sidelobes");
    load_periodic_reference();
    noise(300, 40);
    count_before = det_count;
    header(0, 269, 96, 0.0);
    check(det_count >= count_before + 2, $sformatf("%0d DETECT events up to the header", det_count - count_before));
    noise(20, 40);
    check(last_det_metric == 262440, "the header replaces the sidelobes");
    count_before = det_count;
    for (int n = 0; n < 260; n++) send(8'(random_range(-40, 40)), 8'(random_range(-40, 40)));
    check(det_count == count_before, "weaker payload sidelobes within 270 symbols not reported");
    threshold = 20'd300000;
    noise(300, 40);
    header(0, 269, 96, 0.0);
    noise(20, 40);
    threshold = 20'h10000;

    $display("disabled dwell");
    enable = 1'b0;
    boundary(1'b1);
    noise(100, 40);
    header(0, 269, 96, 0.0);
    boundary(1'b1);
    noise(100, 40);
    idle(150);
    check(last_peak_metric == 0 && last_peak_freq == 0, "disabled dwell has metric 0 and frequency 0");

    $display("random traffic");
    enable = 1'b1;
    load_random_reference();
    gap_percent = 25;
    for (int r = 0; r < 6; r++) begin
      boundary(1'(random_range(0, 4) != 0));
      noise(random_range(50, 400), 60);
      header(random_range(0, 100), 269, random_range(40, 127), 0.001 * random_range(-120, 120));
    end
    boundary(1'b1);
    noise(100, 40);
    gap_percent = 0;
    idle(250);

    check(expect_metric.size() == 0, "every closed dwell reported");
    $display("%0d cycles, %0d DETECT events, %0d dwell summaries, %0d errors", cycle, det_count, peak_count, errors);
    if (errors != 0) begin
      $error("correlator unit test FAILED");
    end else begin
      $display("correlator unit test passed");
    end
    $finish;
  end

endmodule
