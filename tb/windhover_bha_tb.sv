// Windhover-BHA top-level testbench

`timescale 1ns/1ps

module windhover_bha_tb;
  import whb_model_pkg::*;

  localparam real PCLK_PERIOD = 20.0;
  localparam int APB_TIMEOUT = 2000;
  localparam int MAX_ERRORS = 40;

  // Ports
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic [15:0] s_axis_tdata = 16'd0;
  wire evt_valid;
  wire [63:0] evt_data;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = 16'd0;
  logic [31:0] apb_pwdata = 32'd0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;
  logic test_mode = 1'b0;
  logic test_scan_en = 1'b0;
  logic [7:0] test_scan_in = 8'd0;
  wire [7:0] test_scan_out;
  logic test_bist_start = 1'b0;
  wire test_bist_done;
  wire test_bist_fail;

  windhover_bha dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tdata(s_axis_tdata),
    .evt_valid(evt_valid),
    .evt_data(evt_data),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .test_scan_in(test_scan_in),
    .test_scan_out(test_scan_out),
    .test_bist_start(test_bist_start),
    .test_bist_done(test_bist_done),
    .test_bist_fail(test_bist_fail)
  );

  whb_model model;
  string test_name;
  string case_name = "";
  int seed;
  real core_period;
  int errors;

  // Clocks
  initial begin
    core_period = 8.695;
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #3.3;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  longint edge_count = 0;
  realtime last_core_edge = 0.0;
  always @(posedge clk_core) begin
    edge_count++;
    last_core_edge = $realtime;
  end

  // Failures and progress
  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR %0.3f ns edge %0d [%s] %s", $realtime, edge_count, test_name, message);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $fatal(1, "too many errors");
    end
  endfunction

  // Verdict line for the case runner, given +case
  function automatic void verdict(string reason);
    if (case_name == "") return;
    if (reason == "") $display("windhover_bha_tb: RESULT PASS case=%s", case_name);
    else $display("windhover_bha_tb: RESULT FAIL case=%s checks=%0d reason=%s", case_name, errors, reason);
  endfunction

  function automatic void note(string message);
    $display("[%s] %0.1f us: %s", test_name, $realtime / 1000.0, message);
  endfunction

  // ---------------------------------------------------------------------
  // Sample stream
  // ---------------------------------------------------------------------

  typedef struct {
    bit valid;
    bit [7:0] i_value;
    bit [7:0] q_value;
  } sample_t;

  sample_t stream[$];
  bit stream_hold = 1'b0;
  int hold_requests = 0;
  bit model_live = 1'b0;
  bit checking = 1'b0;
  int gap_percent = 0;
  longint valid_driven = 0;

  function automatic void drive_symbol();
    sample_t sample;
    longint next_edge;
    next_edge = edge_count + 1;
    model.tick(next_edge);
    if (!stream_hold && hold_requests == 0 && stream.size() > 0) sample = stream.pop_front();
    else sample = '{1'b0, 8'($urandom), 8'($urandom)};
    s_axis_tvalid = sample.valid;
    s_axis_tdata = {sample.q_value, sample.i_value};
    if (sample.valid) valid_driven++;
    if (sample.valid && model_live)
      model.symbol(int'($signed(sample.i_value)), int'($signed(sample.q_value)), next_edge);
  endfunction

  task automatic put(int i_value, int q_value);
    while (stream.size() >= 4) @(negedge clk_core);
    if (gap_percent > 0 && ($urandom % 100) < gap_percent)
      stream.push_back('{1'b0, 8'($urandom), 8'($urandom)});
    stream.push_back('{1'b1, 8'(i_value), 8'(q_value)});
  endtask

  task automatic put_gap(int count);
    repeat (count) begin
      while (stream.size() >= 4) @(negedge clk_core);
      stream.push_back('{1'b0, 8'($urandom), 8'($urandom)});
    end
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic drain_stream();
    while (stream.size() > 0) @(negedge clk_core);
    @(negedge clk_core);
  endtask

  // ---------------------------------------------------------------------
  // Signal shapes
  // ---------------------------------------------------------------------

  bit [31:0] ref_image[17];
  bit virus_phase = 1'b0;

  function automatic int clip8(real value);
    int rounded;
    rounded = (value >= 0.0) ? int'($floor(value + 0.5)) : -int'($floor(-value + 0.5));
    if (rounded > 127) rounded = 127;
    if (rounded < -128) rounded = -128;
    return rounded;
  endfunction

  function automatic bit ref_bit(int index);
    return ref_image[index / 32][index % 32];
  endfunction

  task automatic put_qpsk(int amplitude, bit negative_i, bit negative_q, real angle);
    real re, im;
    re = negative_i ? -amplitude : amplitude;
    im = negative_q ? -amplitude : amplitude;
    put(clip8(re * $cos(angle) - im * $sin(angle)), clip8(re * $sin(angle) + im * $cos(angle)));
  endtask

  // Constant-envelope QPSK with random signs
  task automatic put_level(int count, int amplitude);
    repeat (count) put_qpsk(amplitude, $urandom % 2, $urandom % 2, 0.0);
  endtask

  // Header symbols first to last of the reference, rotated by step per symbol
  task automatic put_header(int amplitude, real step, int first = 0, int last = HEADER_SYMBOLS - 1);
    for (int n = first; n <= last; n++)
      put_qpsk(amplitude, ref_bit(2 * n), ref_bit(2 * n + 1), step * n);
  endtask

  // Every input bit and every quantized bit of every tap changes in every
  // cycle. The amplitude alternates with its complement, -(amplitude + 1),
  // which quantizes to -1 against 0 for amplitudes up to 31.
  task automatic put_virus(int count, int amplitude);
    repeat (count) begin
      virus_phase = ~virus_phase;
      if (virus_phase) put(amplitude, amplitude);
      else put(~amplitude, ~amplitude);
    end
  endtask

  // Virus levels: each part alternates within one quantizer complement pair
  // (class p against -(p + 1)), with random low bits, so every quantized
  // bit of every tap changes in every cycle while the pair sets the sums.
  typedef enum {STIMULUS_VIRUS, STIMULUS_RELEASE20, STIMULUS_RANDOM} stimulus_t;

  typedef struct {
    int pair_i;
    int pair_q;
    bit opposite_q;
  } virus_level_t;

  // Mean of I squared over a pair's band, both signs
  function automatic real band_power(int pair);
    real total;
    total = 0.0;
    for (int low = 0; low < 32; low++)
      total += real'((32 * pair + low) ** 2 + (32 * pair + low + 1) ** 2);
    return total / 64.0;
  endfunction

  function automatic real level_power(virus_level_t level);
    return band_power(level.pair_i) + band_power(level.pair_q);
  endfunction

  // Successive levels differ in power by a factor of two at least, so that
  // the short average crosses the reset margin (k = 2) well within the lead
  function automatic void draw_virus_levels(int count, ref virus_level_t levels[$]);
    virus_level_t level;
    real ratio;
    levels.delete();
    for (int n = 0; n < count; n++) begin
      do begin
        level.pair_i = $urandom % 4;
        level.pair_q = $urandom % 4;
        level.opposite_q = $urandom % 2;
        ratio = (n == 0) ? 4.0 : level_power(level) / level_power(levels[n - 1]);
      end while (ratio < 2.0 && ratio > 0.5);
      levels.push_back(level);
    end
  endfunction

  // Random stimulus: the same bands with random signs
  task automatic put_virus_level(int count, virus_level_t level, stimulus_t stimulus);
    int i_value, q_value;
    repeat (count) begin
      virus_phase = ~virus_phase;
      i_value = 32 * level.pair_i + $urandom % 32;
      q_value = 32 * level.pair_q + $urandom % 32;
      if (stimulus == STIMULUS_RANDOM) begin
        if ($urandom % 2) i_value = ~i_value;
        if ($urandom % 2) q_value = ~q_value;
      end else begin
        if (virus_phase) i_value = ~i_value;
        if (virus_phase ^ level.opposite_q) q_value = ~q_value;
      end
      put(i_value, q_value);
    end
  endtask

  // ---------------------------------------------------------------------
  // Event monitor
  // ---------------------------------------------------------------------

  bit print_latency = 1'b0;
  longint reset_first_edge = -1;
  longint reset_idle_until = -1;
  int dwell_events_seen = 0;
  longint first_dwell_edge, last_dwell_edge;
  longint first_dwell_due, last_dwell_due;
  longint first_dwell_time, last_dwell_time;
  int detect_seen = 0;
  int queued_seen = 0;
  int optional_seen = 0;
  int optional_skipped = 0;
  int search_events = 0;
  longint search_event_edge = 0;
  longint idle_edge = 0;
  longint search_idle_edge = 0;
  realtime search_event_time = 0.0;
  int overflow_events = 0;
  int max_latency = 0;

  typedef struct {
    int slot;
    bit [31:0] data;
  } deferred_t;
  deferred_t deferred_schedule[$];
  bit [15:0] schedule_before[HISTORY_SLOTS];
  bit schedule_before_known[HISTORY_SLOTS];

  function automatic void match_detect(bit [63:0] data, longint edge_index);
    detect_t head;
    int latency;
    if (model.detect_queue.size() == 0 || model.detect_queue[0].data != data) begin
      fail($sformatf("unexpected DETECT %h (next expected %s)", data,
                     model.detect_queue.size() ? $sformatf("%h at edge %0d", model.detect_queue[0].data,
                                                           model.detect_queue[0].edge_index) : "none"));
      return;
    end
    head = model.detect_queue.pop_front();
    latency = int'(edge_index - (head.edge_index - DETECT_LATENCY));
    if (latency > max_latency) max_latency = latency;
    if (edge_index != head.edge_index)
      fail($sformatf("DETECT %h launched %0d edges after its symbol, expected %0d", data, latency, DETECT_LATENCY));
    if (print_latency) $display("FIGURE detect_latency_cycles %0d", latency);
    detect_seen++;
  endfunction

  function automatic void match_queued(bit [63:0] data, longint edge_index);
    longint due;
    while (model.queued_events.size() > 0) begin
      if (model.queued_events[0].data == data) begin
        if (model.queued_events[0].optional) optional_seen++;
        due = model.queued_events[0].due;
        void'(model.queued_events.pop_front());
        queued_seen++;
        if (data[63:60] == EV_OVERFLOW) overflow_events++;
        if (data[63:60] == EV_DWELL) begin
          if (dwell_events_seen == 0) begin
            first_dwell_edge = edge_index;
            first_dwell_due = due;
            first_dwell_time = data[39:0];
          end
          last_dwell_edge = edge_index;
          last_dwell_due = due;
          last_dwell_time = data[39:0];
          dwell_events_seen++;
        end
        return;
      end
      if (!model.queued_events[0].optional) break;
      void'(model.queued_events.pop_front());
      optional_skipped++;
    end
    fail($sformatf("unexpected queued event %h (next expected %s)", data,
                   model.queued_events.size() ? $sformatf("%h", model.queued_events[0].data) : "none"));
  endfunction

  function automatic void check_deferred_schedule();
    foreach (deferred_schedule[n]) begin
      int slot;
      bit [31:0] data;
      slot = deferred_schedule[n].slot;
      data = deferred_schedule[n].data;
      if (data[31:16] != 0) fail($sformatf("schedule slot %0d read %h with upper bits set", slot, data));
      else if (model.schedule_valid && slot < model.last_period && model.schedule_known[slot] &&
               data[15:0] == model.schedule_mem[slot]) continue;
      else if (!schedule_before_known[slot] || data[15:0] == schedule_before[slot]) continue;
      else if (!(model.schedule_valid && slot < model.last_period) && !model.schedule_known[slot]) continue;
      else fail($sformatf("schedule slot %0d read during the search gave %h", slot, data[15:0]));
    end
    deferred_schedule.delete();
  endfunction

  function automatic void search_event(bit [63:0] data);
    string problem;
    search_events++;
    search_event_edge = edge_count;
    search_idle_edge = idle_edge;
    search_event_time = $realtime;
    for (int s = 0; s < HISTORY_SLOTS; s++) begin
      schedule_before[s] = model.schedule_mem[s];
      schedule_before_known[s] = model.schedule_known[s];
    end
    problem = model.finish_search(data);
    if (problem != "") fail($sformatf("search event %h: %s", data, problem));
    else if (data[63:60] == EV_PERIOD)
      note($sformatf("PERIOD %0d, %0d mismatches, %0d pairs", data[9:0], data[31:16], data[47:32]));
    else note("NO_PERIOD");
    check_deferred_schedule();
  endfunction

  function automatic void monitor_events();
    longint m;
    bit [63:0] data;
    m = edge_count;
    if ($isunknown(evt_valid) || $isunknown(evt_data)) begin
      fail("event bus unknown");
      return;
    end

    // Core reset: a complete event or nothing at the first two edges, idle after them
    if (m == reset_first_edge + 2) begin
      model.detect_queue.delete();
      model.queued_events.delete();
      model.detect_edges.delete();
    end
    if (reset_first_edge >= 0 && m > reset_first_edge + 1 && m <= reset_idle_until) begin
      if (evt_valid !== 1'b0 || evt_data !== 64'd0)
        fail($sformatf("event bus not idle %0d edges after rst_core_n fell: %b %h", m - reset_first_edge + 1,
                       evt_valid, evt_data));
      return;
    end
    if (m == reset_first_edge || m == reset_first_edge + 1) begin
      if (model.detect_queue.size() > 0 && model.detect_queue[0].edge_index == m) begin
        if (evt_valid && evt_data == model.detect_queue[0].data) detect_seen++;
        else if (evt_valid || evt_data != 0) fail($sformatf("partial event %b %h at the core reset", evt_valid, evt_data));
        void'(model.detect_queue.pop_front());
        return;
      end
      if (evt_valid && model.queued_events.size() > 0 && evt_data == model.queued_events[0].data) begin
        void'(model.queued_events.pop_front());
        return;
      end
      if (evt_valid || evt_data != 0) fail($sformatf("partial event %b %h at the core reset", evt_valid, evt_data));
      return;
    end

    // Detections are exact to the edge
    while (model.detect_queue.size() > 0 && model.detect_queue[0].edge_index < m - 4) begin
      fail($sformatf("DETECT %h due at edge %0d never seen", model.detect_queue[0].data,
                     model.detect_queue[0].edge_index));
      void'(model.detect_queue.pop_front());
    end
    if (evt_valid) begin
      data = evt_data;
      if (model.detect_queue.size() > 0 && model.detect_queue[0].edge_index == m && data[63:60] != EV_DETECT)
        fail($sformatf("queued event %h took the bus from a DETECT", data));
      case (data[63:60])
        EV_DETECT: match_detect(data, m);
        EV_PERIOD, EV_NO_PERIOD: search_event(data);
        EV_DWELL, EV_DROP, EV_OVERFLOW: match_queued(data, m);
        default: fail($sformatf("event of unknown type %h", data));
      endcase
    end else if (evt_data != 0) begin
      fail($sformatf("evt_data %h while evt_valid is low", evt_data));
    end
    if (!evt_valid) idle_edge = m;
  endfunction

  // The event bus moves only on clk_core edges
  always @(evt_valid or evt_data)
    if (checking && $realtime != last_core_edge)
      fail("event bus changed between clk_core edges");

  // ---------------------------------------------------------------------
  // BIST pins
  // ---------------------------------------------------------------------

  bit bist_expected = 1'b0;
  bit bist_low_seen = 1'b0;
  longint bist_start_edge = 0;
  longint bist_end_edge = 0;
  longint bist_length = 0;
  int bist_runs = 0;

  // Start of a run as the bench sees it: the command answer or the fall of test_bist_done
  function automatic void bist_started();
    model.bist_start();
    bist_expected = 1'b0;
    bist_low_seen = 1'b0;
    bist_start_edge = edge_count;
    note("memory test running");
  endfunction

  function automatic void monitor_bist();
    if ($isunknown({test_bist_done, test_bist_fail})) begin
      fail("test_bist_done or test_bist_fail unknown");
      return;
    end
    if (model.bist_busy) begin
      if (test_bist_done === 1'b0) bist_low_seen = 1'b1;
      else if (bist_low_seen) begin
        bist_length = edge_count - bist_start_edge;
        bist_end_edge = edge_count;
        model.bist_end(edge_count);
        bist_runs++;
        note($sformatf("memory test ended after %0d cycles", bist_length));
      end
      return;
    end
    if (bist_expected) return;
    if (test_bist_done !== model.bist_done)
      fail($sformatf("test_bist_done is %b, expected %b", test_bist_done, model.bist_done));
    if (test_bist_fail !== model.bist_fail)
      fail($sformatf("test_bist_fail is %b, expected %b", test_bist_fail, model.bist_fail));
  endfunction

  always @(negedge clk_core) begin
    if (model != null) begin
      if (checking) monitor_events();
      if (checking && model_live) monitor_bist();
      drive_symbol();
    end
  end

  // ---------------------------------------------------------------------
  // Scan outputs
  // ---------------------------------------------------------------------

  // test_scan_out is 8'h00 whenever test_mode is low, in reset too. Check
  // it from the first edge, since the gating holds no state, and on the
  // rising edge, because the bench lowers test_mode on the falling one.
  always @(posedge clk_core)
    if (!test_mode && test_scan_out !== 8'h00)
      fail($sformatf("test_scan_out %h with test_mode low", test_scan_out));

  // ---------------------------------------------------------------------
  // APB
  // ---------------------------------------------------------------------

  bit apb_lock = 1'b0;
  bit read_unknown = 1'b0;
  realtime apb_free_time = -1.0;
  int core_reset_state = 0;   // 0 running, 1 in reset, 2 either
  int apb_transfers = 0;
  int min_waits = 1000;

  // Setup phase of the latest transfer
  longint setup_edge = 0;
  realtime setup_time = 0.0;
  always @(posedge apb_psel) begin
    setup_edge = edge_count;
    setup_time = $realtime;
  end

  task automatic apb_transfer(input bit write, input int address, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit error, output int waits, output bit cut);
    while (apb_lock) @(negedge pclk);
    apb_lock = 1'b1;
    if ($realtime != apb_free_time) @(negedge pclk);
    cut = 1'b0;
    waits = 0;
    rdata = 0;
    error = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;

    // Note the setup phase here too, since a transfer that follows another
    // in the same time step leaves no rising edge on apb_psel in every simulator
    setup_edge = edge_count;
    setup_time = $realtime;
    apb_pwrite = write;
    apb_paddr = 16'(address);
    apb_pwdata = write ? wdata : $urandom;
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      #(PCLK_PERIOD / 2.0 - 1.0);
      if (presetn !== 1'b1) begin
        cut = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        read_unknown = !write && $isunknown(apb_prdata);
        if ($isunknown(apb_pslverr)) fail($sformatf("unknown pslverr at %h", address));
        break;
      end
      if (apb_pready !== 1'b0) fail("apb_pready unknown");
      if (apb_pslverr !== 1'b0) fail($sformatf("apb_pslverr high in a wait state at %h", address));
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("no answer at address %h", address));
        cut = 1'b1;
        break;
      end
      @(negedge pclk);
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 16'($urandom);
    apb_pwdata = $urandom;
    apb_free_time = $realtime;
    apb_transfers++;
    apb_lock = 1'b0;
  endtask

  // Read data outside the data phase
  logic [31:0] answered_data;
  bit answered_read = 1'b0;
  bit presetn_seen_low = 1'b0;
  int presetn_edges = 0;
  longint prdata_idle_cycles = 0;
  longint prdata_hold_cycles = 0;

  always @(negedge presetn) presetn_seen_low = 1'b1;

  // Judge apb_prdata 1 ns after every pclk edge. A read's data stays for the
  // answer cycle and the next one, unless presetn was low in the answer
  // cycle, and the output is 0 at every other time. It has no reset, so the
  // check starts at the second edge that sees presetn low.
  always @(posedge pclk) begin
    bit reset_in_cycle;
    logic [31:0] expected;
    reset_in_cycle = presetn_seen_low || presetn !== 1'b1;
    presetn_seen_low = presetn !== 1'b1;
    if (presetn !== 1'b1 && presetn_edges < 2) presetn_edges++;
    #1.0;
    if (presetn_edges >= 2) begin
      if (apb_pready === 1'b1 && apb_psel === 1'b1 && apb_pwrite === 1'b0) begin
        if (apb_pslverr === 1'b1 && apb_prdata !== 32'd0)
          fail($sformatf("apb_prdata %h on a read answered with pslverr at %h", apb_prdata, apb_paddr));
        answered_data = apb_prdata;
        answered_read = 1'b1;
      end else begin
        expected = (answered_read && !reset_in_cycle) ? answered_data : 32'd0;
        if (answered_read && !reset_in_cycle) prdata_hold_cycles++;
        else prdata_idle_cycles++;
        if (apb_prdata !== expected)
          fail($sformatf("apb_prdata %h outside a read's data phase, expected %h", apb_prdata, expected));
        answered_read = 1'b0;
      end
    end
  end

  function automatic bit error_expected(int address, bit write);
    return !model.mapped(address) || (!write && model.is_window(address) && model.bist_busy);
  endfunction

  function automatic void check_read_data(int address, bit [31:0] data, expect_t earlier[$]);
    expect_t after[$];
    int word_address, slot;
    bit matched;
    word_address = address & 'hFFFC;

    // Signature window
    if (word_address >= A_SIGS && word_address < A_SCHED) begin
      slot = (word_address - A_SIGS) / 4;
      if (!model.signature_read_ok(slot, data))
        fail($sformatf("signature slot %0d read %h, model %h", slot, data, model.history_mem[slot]));
      return;
    end

    // Schedule window during a search is checked when it ends
    if (word_address >= A_SCHED && model.search_busy) begin
      deferred_schedule.push_back('{(word_address - A_SCHED) / 4, data});
      return;
    end

    if (word_address == A_STATUS && !model.read_bank_known && !model.bist_busy) model.learn_read_bank(data[3]);
    model.expect_read(address, edge_count, after);
    foreach (earlier[n]) after.push_back(earlier[n]);
    matched = 1'b0;
    foreach (after[n]) begin
      if (((data ^ after[n].value) & after[n].mask) != 0) continue;
      if (word_address >= A_RECORDS && word_address < A_SIGS && word_address % 16 == 12 && after[n].mask != 0 &&
          !frequency_close(data[31:16], int'($signed(after[n].value[31:16])))) continue;
      matched = 1'b1;
    end
    if (!matched && word_address >= A_RECORDS && word_address < A_SIGS) begin
      foreach (model.records[n])
        if (model.records[n].word(word_address % 16 / 4) == data)
          note($sformatf("the value read is word %0d of the record of the dwell that started at %0d",
                         word_address % 16 / 4, model.records[n].start_time));
      for (int b = 0; b < 2; b++)
        for (int a = word_address % 16 / 4; a < 4 * BANK_RECORDS; a += 4)
          if (model.bank_known[b][a] && model.bank_mem[b][a] == data)
            note($sformatf("the model holds that value in bank %0d, record %0d", b, a / 4));
      fail($sformatf("record window %h gave %h, expected %h (read bank %0d, %0d records; other bank holds %h)",
                     address, data, after[0].value, model.view.read_bank, model.view.read_count,
                     model.bank_mem[!model.view.read_bank][(word_address - A_RECORDS) / 4]));
    end else if (!matched)
      fail($sformatf("read %h gave %h, expected %h mask %h%s", address, data, after[0].value, after[0].mask,
                     after.size() > 1 ? $sformatf(" or %h", after[1].value) : ""));
  endfunction

  task automatic reg_read(input int address, output bit [31:0] data);
    bit error, cut, expect_error;
    int waits;
    expect_t earlier[$];
    model.expect_read(address, edge_count, earlier);
    apb_transfer(1'b0, address, 32'd0, data, error, waits, cut);
    if (cut) return;
    if (core_reset_state == 1) begin
      if (!error) fail($sformatf("read %h answered without error while the core is in reset", address));
      return;
    end
    if (core_reset_state == 2 && error) return;
    expect_error = error_expected(address, 1'b0);
    if (error != expect_error) begin
      fail($sformatf("read %h: pslverr %b, expected %b", address, error, expect_error));
      return;
    end
    if (error) return;
    if (waits < min_waits) min_waits = waits;
    if (waits < 4) fail($sformatf("read %h had %0d wait states", address, waits));

    // Memory that was never written may read as unknown in a four-state simulator
    if (read_unknown) begin
      if (!model.is_window(address) || window_known(address))
        fail($sformatf("read %h returned unknown bits", address));
      return;
    end
    check_read_data(address, data, earlier);
  endtask

  function automatic bit window_known(int address);
    expect_t candidates[$];
    int slot;
    address = address & 'hFFFC;
    if (address >= A_SIGS && address < A_SCHED) begin
      slot = (address - A_SIGS) / 4;
      return model.write_slot_known && model.history_known[slot];
    end
    if (address >= A_SCHED && model.search_busy) return 1'b0;
    model.expect_read(address, edge_count, candidates);
    foreach (candidates[n]) if (candidates[n].mask[15:0] == 0) return 1'b0;
    return 1'b1;
  endfunction

  task automatic reg_write(input int address, input bit [31:0] data);
    bit [31:0] unused;
    bit error, cut, expect_error, early;
    int waits;

    // A command can finish before its answer returns, so it applies when the transfer starts
    early = (address & 'hFFFC) == A_COMMAND && core_reset_state == 0;
    if (early) model.reg_write(address, data, edge_count);
    apb_transfer(1'b1, address, data, unused, error, waits, cut);
    if (cut) return;
    if (core_reset_state == 1) begin
      if (!error) fail($sformatf("write %h answered without error while the core is in reset", address));
      return;
    end
    if (core_reset_state == 2 && error) return;
    expect_error = error_expected(address, 1'b1);
    if (error != expect_error) begin
      fail($sformatf("write %h: pslverr %b, expected %b", address, error, expect_error));
      return;
    end
    if (error) return;
    if (waits < min_waits) min_waits = waits;
    if (waits < 4) fail($sformatf("write %h had %0d wait states", address, waits));
    if (!early) model.reg_write(address, data, edge_count);
  endtask

  task automatic read_all_registers();
    bit [31:0] data;
    for (int address = A_ID; address <= A_BISTST; address += 4) reg_read(address, data);
    for (int w = 0; w < 17; w++) reg_read(A_REF + 4 * w, data);
  endtask

  // Writes that change how symbols are processed land between symbols
  task automatic config_write(int address, bit [31:0] data);
    hold_requests++;
    core_cycles(16);
    while (edge_count <= model.last_close_edge + RECORD_WINDOW) @(negedge clk_core);
    reg_write(address, data);
    core_cycles(4);
    hold_requests--;
  endtask

  // Bank and search commands land outside every record window
  task automatic quiet_command(bit [31:0] value);
    config_write(A_COMMAND, value);
  endtask

  // The same on a continuous stream, between the record window and the next boundary
  task automatic window_command(bit [31:0] value);
    longint close_before;
    forever begin
      @(negedge clk_core);
      if (edge_count >= model.last_close_edge + RECORD_WINDOW + 2 &&
          edge_count <= model.last_close_edge + RECORD_WINDOW + 10 &&
          model.detector.dwell_length < RECORD_WINDOW + 20) break;
    end
    close_before = model.last_close_edge;
    reg_write(A_COMMAND, value);
    if (model.last_close_edge != close_before || edge_count >= close_before + MIN_DWELL)
      fail("command transfer ran past the next dwell boundary");
  endtask

  task automatic check_irq();
    bit expected;
    repeat (8) @(negedge pclk);
    expected = |(model.view.irq_status & model.irq_enable[4:0]);
    if (irq !== expected) fail($sformatf("irq is %b, expected %b (status %b enable %b)", irq, expected,
                                         model.view.irq_status, model.irq_enable[4:0]));
  endtask

  // ---------------------------------------------------------------------
  // Bring-up and common steps
  // ---------------------------------------------------------------------

  task automatic bring_up();
    rst_core_n = 1'b0;
    presetn = 1'b0;
    repeat (12) @(posedge clk_core);
    repeat (3) @(posedge pclk);
    #1.3 presetn = 1'b1;
    #2.1 rst_core_n = 1'b1;
    core_cycles(10);
    model_live = 1'b1;
    note("reset released");
  endtask

  task automatic load_reference(bit random_sequence);
    for (int w = 0; w < 17; w++) begin
      ref_image[w] = random_sequence ? $urandom : 32'd0;
      if (w == 16) ref_image[w] &= 32'h0FFF_FFFF;
      config_write(A_REF + 4 * w, ref_image[w]);
    end
  endtask

  task automatic wait_search_done(int limit);
    int waited;
    waited = 0;
    while (model.search_busy && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (model.search_busy) fail("search never ended");
  endtask

  task automatic read_records(int first, int count);
    bit [31:0] data;
    for (int r = first; r < first + count; r++)
      for (int w = 0; w < 4; w++) reg_read(A_RECORDS + 16 * r + 4 * w, data);
  endtask

  task automatic read_window_sample(int base, int count);
    bit [31:0] data;
    repeat (count) reg_read(base + 4 * ($urandom % HISTORY_SLOTS), data);
  endtask

  // Wait until every expected event has been seen
  task automatic drain_events(int limit);
    int waited;
    bit pending;
    waited = 0;
    forever begin
      pending = model.detect_queue.size() > 0;
      foreach (model.queued_events[n]) if (!model.queued_events[n].optional) pending = 1'b1;
      if (!pending || waited >= limit) break;
      @(negedge clk_core);
      waited++;
    end
    if (pending) fail($sformatf("%0d DETECT and %0d queued events never seen", model.detect_queue.size(),
                                model.queued_events.size()));
  endtask

  task automatic finish();
    bit [31:0] data;
    drain_stream();
    stream_hold = 1'b1;
    core_cycles(RECORD_WINDOW + 20);
    drain_events(4000);
    read_all_registers();
    check_irq();
    $display("[%s] summary: %0d symbols, %0d dwells, %0d DETECT, %0d queued and %0d search events, %0d transfers, %0d wait states at least",
             test_name, model.symbols_seen, model.dwell_count, detect_seen, queued_seen, search_events,
             apb_transfers, min_waits);
    if (errors == 0) begin
      $display("BENCH PASS");
      verdict("");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      verdict($sformatf("%0d errors", errors));
      $fatal(1, "bench failed");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------

  // Checks that a stimulus did what it was built for
  function automatic void scenario(bit condition, string message);
    if (!condition) fail($sformatf("stimulus did not produce: %s", message));
  endfunction

  task automatic wait_dwells(longint count);
    while (model.dwell_count < count) @(negedge clk_core);
  endtask

  task automatic wait_edges_until(longint edge_index);
    while (edge_count < edge_index) @(negedge clk_core);
  endtask

  function automatic int count_detects_since(longint first_time);
    int total;
    total = 0;
    foreach (model.detect_log[n]) if (model.detect_log[n] >= first_time) total++;
    return total;
  endfunction

  // Workload stimulus
  localparam int SEARCH_LANES = 16;
  localparam int WORKLOAD_SEARCHES = 3;

  // Change the level this many symbols before each minimum-dwell mark. It is
  // more than the detector needs for the smallest step (about 12 symbols),
  // so every boundary falls exactly on the mark.
  localparam int LEVEL_LEAD = 32;

  // Amplitudes below 32 all quantize to 0 and -1, so every symbol has the
  // metric 7,300 and a DETECT leaves exactly every 270 symbols, with no run
  // of DETECT events to hold the search result in the queue. The mean powers
  // (13 to 1,861) fall in seven different signature bins.
  int virus_amplitudes[7] = '{2, 5, 7, 10, 15, 21, 30};

  // DWELL events one minimum dwell apart
  bit check_dwell_spacing = 1'b0;
  longint spacing_last = 0;
  int spacing_checked = 0;

  always @(negedge clk_core)
    if (check_dwell_spacing && evt_valid === 1'b1 && evt_data[63:60] == EV_DWELL) begin
      if (evt_data[39:0] - spacing_last != MIN_DWELL)
        fail($sformatf("DWELL at %0d, %0d symbols after the last one", evt_data[39:0], evt_data[39:0] - spacing_last));
      spacing_last = evt_data[39:0];
      spacing_checked++;
    end

  typedef struct {
    int passes;
    int valid[32];
    longint cycles;
  } search_plan_t;

  // Passes of a search over a full history. V falls by one for each signature
  // written between passes, and the search ends at the first lag without a pair.
  function automatic search_plan_t plan_search(longint start_edge, longint arrivals[$]);
    search_plan_t plan;
    longint now, pass_end;
    int valid, written, first_lag;
    now = start_edge;
    valid = HISTORY_SLOTS;
    written = 0;
    plan.passes = 0;
    while (plan.passes < HISTORY_SLOTS / SEARCH_LANES) begin
      first_lag = 1 + SEARCH_LANES * plan.passes;
      if (valid <= first_lag) break;
      plan.valid[plan.passes] = valid;
      pass_end = now + 2 * (valid - first_lag) + 7;
      while (written < arrivals.size() && arrivals[written] < pass_end) begin
        written++;
        pass_end++;
        valid--;
      end
      now = pass_end + 1;
      plan.passes++;
    end
    plan.cycles = now - start_edge;
    return plan;
  endfunction

  // Cycles from the setup phase of SEARCH_START to the result, less the passes
  longint overhead_low, overhead_high;

  // Measure it on the empty history, at several phases of pclk against clk_core
  task automatic measure_search_overhead();
    longint overhead;
    int events_before;
    overhead_low = 1 << 30;
    overhead_high = 0;
    for (int n = 0; n < 4; n++) begin
      core_cycles(1 + $urandom % 7);
      events_before = search_events;
      reg_write(A_COMMAND, CMD_SEARCH);
      while (search_events == events_before) @(negedge clk_core);
      overhead = search_event_edge - setup_edge;
      if (overhead < overhead_low) overhead_low = overhead;
      if (overhead > overhead_high) overhead_high = overhead;
    end
    note($sformatf("empty search: %0d to %0d cycles from the setup phase to the result", overhead_low, overhead_high));
    if (overhead_low < 1 || overhead_high - overhead_low > 4)
      fail($sformatf("empty search took %0d to %0d cycles", overhead_low, overhead_high));
  endtask

  // Spread of the signature latency under the virus. The estimate doubles a
  // small vector once per cycle before its 16 rotation steps, and a zero
  // vector skips both, so a signature can follow its boundary by up to about
  // 40 cycles more than another.
  localparam int LATENCY_SPREAD = 48;

  // Signature latencies, from the boundary to the FIFO, that fit every search so far
  localparam int LATENCY_LOW = -32;
  bit latency_fits[RECORD_WINDOW - LATENCY_LOW + 1];

  // Compare the length of a search with the passes that the overwrite rule
  // gives. The signature latency is not specified exactly, so every latency
  // within the record window is tried, and it must be the same for all
  // searches. The setup edge stands for the start, which shifts the latency by
  // the crossing time. Where the peaks differ from dwell to dwell, so does
  // the time that the frequency estimate takes, and each signature may
  // arrive up to spread cycles later than the latency gives. A result that waited behind DETECT events or other
  // queued events ended after the last idle bus edge before it was sent, so
  // the search may have ended anywhere from earliest_end to end_edge.
  function automatic void check_search_passes(int index, longint start_edge, longint end_edge,
                                              longint earliest_end, int spread = 0);
    search_plan_t plan, late, fitted;
    longint closes[$], arrivals[$], measured, excess, shortest, fewest, most;
    int fits, first_fit, last_fit, low_valid[32], high_valid[32];
    string listing;
    measured = end_edge - start_edge;
    shortest = earliest_end - start_edge;
    if (earliest_end != end_edge)
      note($sformatf("search %0d: its result waited behind %0d busy bus edges", index, end_edge - earliest_end));
    foreach (model.records[n])
      if (model.records[n].close_edge > start_edge - RECORD_WINDOW) closes.push_back(model.records[n].close_edge);

    // Without overwrites the search would run all 32 passes at V = 512
    plan = plan_search(start_edge, arrivals);
    excess = measured - plan.cycles;
    if (excess >= overhead_low - 2 && shortest - plan.cycles <= overhead_high + 2)
      fail($sformatf("search %0d: its length also fits %0d passes without overwrites", index, plan.passes));

    fits = 0;
    for (int latency = LATENCY_LOW; latency <= RECORD_WINDOW; latency++) begin
      arrivals.delete();
      foreach (closes[n]) if (closes[n] + latency > start_edge) arrivals.push_back(closes[n] + latency);
      plan = plan_search(start_edge, arrivals);
      late = plan;
      if (spread > 0) begin
        arrivals.delete();
        foreach (closes[n])
          if (closes[n] + latency + spread > start_edge) arrivals.push_back(closes[n] + latency + spread);
        late = plan_search(start_edge, arrivals);
      end
      fewest = (late.cycles < plan.cycles) ? late.cycles : plan.cycles;
      most = (late.cycles > plan.cycles) ? late.cycles : plan.cycles;
      if (measured - fewest < overhead_low - 2 || shortest - most > overhead_high + 2) begin
        latency_fits[latency - LATENCY_LOW] = 1'b0;
        continue;
      end
      if (late.passes != plan.passes)
        fail($sformatf("search %0d: its length fits both %0d and %0d passes", index, plan.passes, late.passes));
      if (fits == 0) begin
        fitted = plan;
        first_fit = latency;
        for (int p = 0; p < 32; p++) begin
          low_valid[p] = plan.valid[p];
          high_valid[p] = plan.valid[p];
        end
      end else if (plan.passes != fitted.passes) begin
        fail($sformatf("search %0d: its length fits both %0d and %0d passes", index, fitted.passes, plan.passes));
      end
      for (int p = 0; p < plan.passes; p++) begin
        if (plan.valid[p] < low_valid[p]) low_valid[p] = plan.valid[p];
        if (plan.valid[p] > high_valid[p]) high_valid[p] = plan.valid[p];
      end
      last_fit = latency;
      fits++;
    end
    if (fits == 0) begin
      fail($sformatf("search %0d took %0d cycles, which no signature latency fits", index, measured));
      return;
    end

    listing = "";
    for (int p = 0; p < fitted.passes; p++)
      listing = {listing, (low_valid[p] == high_valid[p]) ? $sformatf(" %0d", low_valid[p]) :
                                                           $sformatf(" %0d-%0d", low_valid[p], high_valid[p])};
    note($sformatf("search %0d: %0d cycles, %0d passes with V%s (signature latency %0d to %0d)",
                   index, measured, fitted.passes, listing, first_fit, last_fit));
    if (fitted.valid[0] != HISTORY_SLOTS || fitted.passes >= HISTORY_SLOTS / SEARCH_LANES)
      fail($sformatf("search %0d: %0d passes, the first over %0d entries", index, fitted.passes, fitted.valid[0]));
  endfunction

  // Reference of the virus: every segment alternates (0,0) and (1,1) from
  // its first tap, so each holds 13 negative parts in I and in Q. Against
  // samples that alternate within a complement pair, every segment's S and
  // T then turn into their complements on every edge.
  localparam bit [31:0] VIRUS_REF[17] = '{
    32'hCCCC_CCCC, 32'h330C_CCCC, 32'h3333_3333, 32'hCCCC_C333, 32'hCCCC_CCCC, 32'h3333_3330,
    32'hCC33_3333, 32'hCCCC_CCCC, 32'h3333_0CCC, 32'h3333_3333, 32'hCCCC_CCC3, 32'h30CC_CCCC,
    32'h3333_3333, 32'hCCCC_3333, 32'hCCCC_CCCC, 32'h3333_330C, 32'h0333_3333};

  // Enough levels for the history fill and three searches
  localparam int VIRUS_LEVELS = 1024;

  // Workload state shared by the command thread's steps
  int workload_searches;
  bit workload_searching, workload_done, workload_figures;
  longint workload_search_start;
  realtime window_start, window_end;
  longint start_dwells, start_detects, start_swaps, start_records, start_words;
  int workload_swaps, workload_records_read, workload_words_read;

  // Check a search that has ended, and end the run after the last one
  task automatic end_workload_search(bit exact_end);
    workload_searching = 1'b0;
    check_search_passes(workload_searches, workload_search_start, search_event_edge,
                        exact_end ? search_event_edge : search_idle_edge + 1, exact_end ? 0 : LATENCY_SPREAD);
    scenario(!model.result[16], $sformatf("no period in search %0d", workload_searches));
    if (workload_searches == WORKLOAD_SEARCHES) begin
      window_end = search_event_time;
      if (workload_figures) $display("FIGURE window_end_ns %0.1f", window_end);
      else note($sformatf("window ends at %0.1f ns", window_end));
      workload_done = 1'b1;
    end
  endtask

  // Book a search whose command has just been written
  task automatic start_workload_search();
    workload_search_start = setup_edge;
    workload_searching = 1'b1;
    workload_searches++;
    scenario(model.latched_count == HISTORY_SLOTS, $sformatf("search %0d over the full history", workload_searches));
    if (workload_searches == 1) begin
      window_start = setup_time;
      if (workload_figures) $display("FIGURE window_start_ns %0.1f", window_start);
      else note($sformatf("window starts at %0.1f ns", window_start));
      start_dwells = model.dwell_count;
      start_detects = detect_seen;
      start_swaps = workload_swaps;
      start_records = workload_records_read;
      start_words = workload_words_read;
    end
    note($sformatf("search %0d started over %0d signatures", workload_searches, model.latched_count));
  endtask

  // workload: power virus with minimum dwells, a bank swap per dwell with
  // readout at the bus rate, and back-to-back searches over the full history.
  // The virus is the default. +stimulus=release20 runs the workload of
  // release 2.0, and +stimulus=random the virus's levels with random signs
  // and a random reference. The test steady is the release 2.0 workload
  // with its own figures left out of the power window.
  task automatic test_workload(stimulus_t stimulus, bit figures);
    bit [31:0] data, command;
    bit filled;
    bit read_bank;
    bit quick_restart;
    int handed, word_index, bad_dwells, headers;
    longint served;
    real throughput;
    virus_level_t levels[$];
    string name;
    name = stimulus == STIMULUS_VIRUS ? "virus" : stimulus == STIMULUS_RANDOM ? "random" : "release 2.0";
    workload_figures = figures;
    quick_restart = stimulus != STIMULUS_RELEASE20;
    bring_up();
    note($sformatf("%s stimulus", name));

    // Draw the levels first, so that the virus and the random stimulus share them
    if (stimulus != STIMULUS_RELEASE20) draw_virus_levels(VIRUS_LEVELS, levels);
    for (int w = 0; w < 17; w++) begin
      case (stimulus)
        STIMULUS_VIRUS: ref_image[w] = VIRUS_REF[w];
        STIMULUS_RANDOM: ref_image[w] = (w == 16) ? $urandom & 32'h0FFF_FFFF : $urandom;
        default: ref_image[w] = (w == 16) ? 32'h0CCC_CCCC : 32'hCCCC_CCCC;
      endcase
      config_write(A_REF + 4 * w, ref_image[w]);
    end
    config_write(A_THRESH, 32'd4096);
    config_write(A_IRQ_EN, 32'h1F);
    measure_search_overhead();
    foreach (latency_fits[n]) latency_fits[n] = 1'b1;

    config_write(A_CTRL, 32'h3);
    spacing_last = model.timestamp;
    check_dwell_spacing = 1'b1;
    workload_done = 1'b0;
    fork
      // Drive minimum dwells, changing the level LEVEL_LEAD symbols before
      // each mark. The reset TOLERANCE 0 and MIN_PAIRS 16 stay, because a
      // random history repeats at no lag.
      begin
        int level, previous, dwell;
        if (stimulus == STIMULUS_RELEASE20) begin
          level = $urandom % 7;
          put_virus(MIN_DWELL - LEVEL_LEAD, virus_amplitudes[level]);
          while (!workload_done) begin
            previous = level;
            do level = $urandom % 7;
            while (level == previous);
            put_virus(MIN_DWELL, virus_amplitudes[level]);
          end
        end else begin
          put_virus_level(MIN_DWELL - LEVEL_LEAD, levels[0], stimulus);
          for (dwell = 1; !workload_done; dwell++) begin
            if (dwell == VIRUS_LEVELS) fail("the workload ran out of levels");
            put_virus_level(MIN_DWELL, levels[dwell % VIRUS_LEVELS], stimulus);
          end
        end
      end

      // Issue one bank command per dwell and read records in between
      begin
        served = 0;
        filled = 1'b0;
        workload_searching = 1'b0;
        workload_searches = 0;
        workload_swaps = 0;
        handed = 0;
        workload_records_read = 0;
        workload_words_read = 0;
        while (!workload_done) begin
          wait_dwells(served + 1);
          wait_edges_until(model.last_close_edge + RECORD_WINDOW);

          // Check a search that has ended, then start the next one
          if (workload_searching && !model.search_busy) begin
            end_workload_search(!quick_restart);
            if (workload_done) break;
          end
          command = CMD_RELEASE | CMD_FLUSH;
          if (filled && !workload_searching) command |= CMD_SEARCH;
          read_bank = model.view.read_bank;
          window_command(command);
          served = model.dwell_count;
          if (model.view.read_bank != read_bank) begin
            workload_swaps++;
            handed += model.view.read_count;
          end
          if (command & CMD_SEARCH) start_workload_search();

          // Read the newest signature while the history fills
          if (!filled) begin
            reg_read(A_SIGS + 4 * ((model.write_slot + HISTORY_SLOTS - 1) % HISTORY_SLOTS), data);
            if ((data[15] != 1'b1 && stimulus != STIMULUS_RANDOM) || data[7:0] != 8'h1A)
              fail($sformatf("signature %h lacks the header flag or the minimum length", data[15:0]));
            filled = model.history_count == HISTORY_SLOTS;
            if (model.dwell_count % 128 == 0 || filled)
              note($sformatf("%0d signatures in the history", model.history_count));
          end

          // Read the bank just handed over, then read it again until the next slot
          for (int r = 0; r < model.view.read_count; r++) begin
            for (int w = 0; w < 4; w++) begin
              reg_read(A_RECORDS + 16 * r + 4 * w, data);
              if (w == 1 && data[31:8] != MIN_DWELL) fail($sformatf("record %0d is %0d symbols long", r, data[31:8]));
            end
            workload_records_read++;
          end
          word_index = 0;
          while (model.view.read_count > 0 &&
                 !(model.dwell_count > served && edge_count >= model.last_close_edge + RECORD_WINDOW - 40)) begin
            reg_read(A_RECORDS + 16 * (word_index / 4 % model.view.read_count) + 4 * (word_index % 4), data);
            word_index++;
            workload_words_read++;

            // Start the next search as soon as the last one has ended, well
            // before the next boundary
            if (quick_restart && workload_searching && !model.search_busy &&
                edge_count + 100 < model.last_close_edge + MIN_DWELL) begin
              end_workload_search(1'b0);
              if (workload_done) break;
              reg_write(A_COMMAND, CMD_SEARCH);
              start_workload_search();
            end
          end
        end
      end
    join
    drain_stream();
    core_cycles(20);
    check_dwell_spacing = 1'b0;

    // Every dwell is a minimum dwell with a header
    bad_dwells = 0;
    headers = 0;
    foreach (model.records[n]) begin
      if (model.records[n].length != MIN_DWELL) bad_dwells++;
      if (model.records[n].header_seen) headers++;
    end
    if (stimulus == STIMULUS_RANDOM) begin
      scenario(bad_dwells == 0, $sformatf("minimum dwells (%0d are not)", bad_dwells));
      note($sformatf("%0d of %0d dwells with a header", headers, model.records.size()));
    end else begin
      scenario(bad_dwells == 0 && headers == model.records.size(),
               $sformatf("minimum dwells with a header (%0d are not minimum, %0d lack a header)", bad_dwells,
                         model.records.size() - headers));
    end
    scenario(spacing_checked == model.dwell_count, "a DWELL event for every dwell");
    scenario(model.drop_events == 0 && model.view.drops == 0, "every record written");
    scenario(workload_searches == WORKLOAD_SEARCHES, $sformatf("%0d searches over the full history", WORKLOAD_SEARCHES));
    scenario(workload_records_read == handed, "every record handed over was read");
    begin
      int latencies;
      latencies = 0;
      foreach (latency_fits[n]) if (latency_fits[n]) latencies++;
      scenario(latencies > 0, "one signature latency that fits every search");
    end

    $display("[%s] window %0.1f to %0.1f ns: %0d dwells, %0d DETECT, %0d records written and %0d read, %0d bank swaps, %0d record words read again",
             test_name, window_start, window_end, model.dwell_count - start_dwells, detect_seen - start_detects,
             model.dwell_count - start_dwells, workload_records_read - start_records, workload_swaps - start_swaps,
             workload_words_read - start_words);
    // DETECT runs hold DWELL events in the queue, so the virus counts the
    // edges from the boundaries that sent them
    if (quick_restart)
      throughput = real'(last_dwell_time - first_dwell_time) /
                   (real'(last_dwell_due - first_dwell_due) * core_period) * 1000.0;
    else
      throughput = real'(last_dwell_time - first_dwell_time) /
                   (real'(last_dwell_edge - first_dwell_edge) * core_period) * 1000.0;
    if (figures) $display("FIGURE throughput_msps %0.3f", throughput);
    else note($sformatf("sustained rate %0.3f Msym/s", throughput));
    if (throughput < 114.9) fail($sformatf("sustained rate %0.3f Msym/s", throughput));
  endtask

  // acquire: detection rules, latency and the peak of each dwell
  task automatic test_acquire();
    longint mark;
    whb_record first_record, second_record;
    bring_up();
    load_reference(1'b1);
    config_write(A_CTRL, 32'h3);
    print_latency = 1'b1;
    put_level(400, 100);

    note("header with gaps in tvalid");
    mark = model.timestamp;
    gap_percent = 25;
    put_header(100, 0.012);
    gap_percent = 0;
    put_level(330, 100);
    drain_stream();
    scenario(count_detects_since(mark) == 1, "one detection of a header with gaps");

    note("false crossing before the header");
    mark = model.timestamp;
    put_header(100, 0.0, 0, 80);
    put_level(19, 100);
    put_header(100, 0.0);
    put_level(330, 100);
    drain_stream();
    scenario(count_detects_since(mark) == 2, "a false crossing and then the header");

    note("payload above the threshold after a strong header");
    config_write(A_THRESH, 32'd12000);
    put_header(100, 0.0);
    drain_stream();
    mark = model.timestamp;
    put_level(800, 100);
    drain_stream();
    scenario(count_detects_since(mark) > 0, "payload detections after the window");
    foreach (model.detect_log[n])
      if (model.detect_log[n] >= mark && model.detect_log[n] < mark + 269)
        fail("model detected inside the window of a stronger header");
    config_write(A_THRESH, 32'h10000);
    put_level(400, 100);

    note("correlator disabled mid-header");
    mark = model.timestamp;
    put_header(100, 0.0, 0, 99);
    config_write(A_CTRL, 32'h1);
    put_header(100, 0.0, 100, 199);
    config_write(A_CTRL, 32'h3);
    put_header(100, 0.0, 200, 269);
    put_level(400, 100);
    drain_stream();
    scenario(count_detects_since(mark) == 0, "no detection of a header cut by CORR_ENABLE");

    note("REF write during a header");
    mark = model.timestamp;
    put_header(100, 0.0, 0, 199);
    config_write(A_REF + 20, ref_image[5]);
    put_header(100, 0.0, 200, 269);
    put_level(300, 100);
    put_header(100, -0.02);
    put_level(330, 100);
    drain_stream();
    scenario(count_detects_since(mark) == 1, "only the header after the REF write");

    note("new reference sequence");
    load_reference(1'b1);
    put_level(300, 100);

    note("second higher peak 20 symbols after the first, across a boundary");
    config_write(A_DETCFG, 32'd6);
    put_level(400, 30);
    put_level(41, 70);
    put_header(70, 0.02, 0, 134);
    put_level(20, 70);
    put_header(100, -0.03, 135, 269);
    put_level(400, 100);
    put_level(400, 30);
    drain_stream();
    first_record = model.records[model.records.size() - 2];
    second_record = model.records[model.records.size() - 1];
    scenario(second_record.peak_time == first_record.peak_time + 20 &&
             second_record.start_time > first_record.peak_time &&
             second_record.start_time < second_record.peak_time, "two peaks 20 symbols apart in two dwells");
    scenario(first_record.frequency != second_record.frequency, "two dwells with different frequencies");

    note("boundary 20 symbols after the dwell's peak");
    put_level(31, 100);
    put_header(100, 0.015);
    put_level(400, 127);
    put_level(400, 30);
    drain_stream();
    first_record = model.records[model.records.size() - 2];
    scenario(first_record.metric > 200000 && first_record.length == MIN_DWELL &&
             first_record.peak_time - first_record.start_time == 300, "peak 20 symbols before the boundary");
    config_write(A_DETCFG, 32'd2);

    note("headers at several offsets and gap rates");
    for (int h = 0; h < 5; h++) begin
      put_level(200 + 40 * h, 100);
      gap_percent = 10 * h;
      put_header(100, 0.01 * (h - 2));
      gap_percent = 0;
    end
    put_level(400, 30);

    // Read back the records of this run
    quiet_command(CMD_FLUSH);
    read_records(0, model.view.read_count);
  endtask

  // records: banks, readout, drops, flush and a long dwell
  task automatic test_records();
    bit [31:0] data;
    longint fill_edge;
    bit filling;
    bring_up();
    load_reference(1'b1);
    config_write(A_IRQ_EN, 32'h1F);
    config_write(A_CTRL, 32'h3);

    note("first dwells");
    for (int d = 0; d < 12; d++) begin
      put_level(150 + 20 * d, (d % 2) ? 100 : 40);
      if (d % 3 == 0) put_header((d % 2) ? 100 : 40, 0.01 * d);
      put_level(200, (d % 2) ? 100 : 40);
    end
    quiet_command(CMD_FLUSH);
    reg_read(A_STATUS, data);
    reg_read(A_RDCOUNT, data);
    reg_read(A_WRCOUNT, data);
    reg_read(A_IRQ_ST, data);
    check_irq();
    read_records(0, model.view.read_count + 2);
    reg_write(A_IRQ_ST, 32'h1);
    check_irq();

    note("filling the write bank while the read bank is held");
    filling = 1'b1;
    fork
      begin
        int d;
        d = 0;
        while (model.drop_events < 3) begin
          put_level(MIN_DWELL, (d % 2) ? 100 : 40);
          d++;
        end
        put_level(MIN_DWELL, (d % 2) ? 100 : 40);
        filling = 1'b0;
      end
      begin
        while (model.view.write_count < BANK_RECORDS) @(negedge clk_core);
        fill_edge = model.last_close_edge;
        note("write bank full, reading across its last record");
        while (edge_count < fill_edge + RECORD_WINDOW + 20) begin
          reg_read(A_RECORDS + 16 * 2 + 4 * ($urandom % 4), data);
          reg_read(A_RDCOUNT, data);
        end
      end
    join
    drain_stream();
    stream_hold = 1'b1;
    core_cycles(RECORD_WINDOW + 20);
    reg_read(A_DROPS, data);
    reg_read(A_IRQ_ST, data);
    reg_read(A_STATUS, data);
    reg_read(A_WRCOUNT, data);
    check_irq();

    note("release with a full write bank");
    quiet_command(CMD_RELEASE);
    reg_read(A_RDCOUNT, data);
    reg_read(A_WRCOUNT, data);
    read_records(0, 4);
    read_records(254, 4);
    read_records(508, 4);
    repeat (8) read_records($urandom % BANK_RECORDS, 1);
    reg_write(A_DROPS, 32'h1234_5678);
    reg_read(A_DROPS, data);
    reg_write(A_IRQ_ST, 32'h3);

    note("flush with an empty write bank");
    quiet_command(CMD_RELEASE);
    quiet_command(CMD_FLUSH);
    reg_read(A_STATUS, data);
    scenario(model.view.flush_pending, "flush pending");
    stream_hold = 1'b0;
    put_level(400, 30);
    put_level(400, 100);
    drain_stream();
    stream_hold = 1'b1;
    core_cycles(RECORD_WINDOW + 20);
    reg_read(A_STATUS, data);
    reg_read(A_RDCOUNT, data);
    read_records(0, 2);
    stream_hold = 1'b0;

    note("dwell longer than 65,536 symbols");
    put_level(66000, 100);
    put_header(100, 0.02);
    put_level(200, 100);
    put_level(400, 30);
    drain_stream();
    scenario(model.records[model.records.size() - 1].length > 66000 &&
             model.records[model.records.size() - 1].peak_time -
             model.records[model.records.size() - 1].start_time > 65536, "peak beyond symbol 65,536");
    stream_hold = 1'b1;
    quiet_command(CMD_RELEASE);
    quiet_command(CMD_FLUSH);
    reg_read(A_RDCOUNT, data);
    read_records(0, model.view.read_count);
    stream_hold = 1'b0;
  endtask

  // Dwells whose signatures repeat with the given period
  int search_levels[4] = '{12, 24, 48, 96};
  int last_level = -1;

  task automatic put_periodic_history(int period, int count);
    int pattern[];
    pattern = new[period];
    for (int j = 0; j < period; j++) begin
      do pattern[j] = $urandom % 4;
      while ((j > 0 && pattern[j] == pattern[j - 1]) || (j == 0 && pattern[j] == last_level) ||
             (j == period - 1 && period > 1 && pattern[j] == pattern[0]));
    end
    for (int d = 0; d < count; d++) begin
      put_level(330, search_levels[pattern[d % period]]);
      last_level = pattern[d % period];
    end
  endtask

  // A periodic history with one dwell of another level
  task automatic put_history_with_odd_dwell(int period, int count, int odd_index);
    int pattern[];
    int odd;
    pattern = new[period];
    for (int j = 0; j < period; j++) begin
      do pattern[j] = $urandom % 4;
      while ((j > 0 && pattern[j] == pattern[j - 1]) || (j == 0 && pattern[j] == last_level) ||
             (j == period - 1 && period > 1 && pattern[j] == pattern[0]));
    end
    for (int d = 0; d < count; d++) begin
      if (d == odd_index) begin
        do odd = $urandom % 4;
        while (odd == pattern[d % period] || odd == pattern[(d + period - 1) % period] ||
               odd == pattern[(d + 1) % period]);
        put_level(330, search_levels[odd]);
        last_level = odd;
      end else begin
        put_level(330, search_levels[pattern[d % period]]);
        last_level = pattern[d % period];
      end
    end
  endtask

  // Eighteen distinct signatures in turn, from four levels and five lengths,
  // so that every pair of dwells up to 17 apart mismatches
  task automatic put_distinct_history(int count);
    int slot;
    for (int d = 0; d < count; d++) begin
      slot = d % 18;
      put_level(336 + 32 * (slot / 4), search_levels[slot % 4]);
    end
    last_level = -1;
  endtask

  // Minimum-length dwells until the search ends
  task automatic put_minimum_dwells_during_search();
    int d;
    d = 0;
    while (model.search_busy) begin
      put_level(MIN_DWELL, search_levels[(d % 2) ? 3 : 1]);
      d++;
    end
    last_level = -1;
  endtask

  task automatic reads_during_search();
    bit [31:0] data;
    reg_write(A_COMMAND, CMD_SEARCH);
    for (int r = 0; r < 3; r++) begin
      reg_read(A_SIGS + 4 * ((model.write_slot + r) % HISTORY_SLOTS), data);
      reg_read(A_SCHED + 4 * ($urandom % 8), data);
      reg_read(A_SIGS + 4 * ($urandom % HISTORY_SLOTS), data);
      reg_read(A_STATUS, data);
    end
  endtask

  task automatic read_search_result();
    bit [31:0] data;
    reg_read(A_RESULT, data);
    reg_read(A_STATUS, data);
    reg_read(A_IRQ_ST, data);
    if (model.schedule_valid)
      for (int s = 0; s < model.last_period; s++) reg_read(A_SCHED + 4 * s, data);
    read_window_sample(A_SIGS, 6);
    reg_write(A_IRQ_ST, 32'h4);
  endtask

  // Start a search with its setup edge clear of clk_core and return the
  // first clk_core edge that samples its request
  task automatic timed_search(output longint start_edge);
    align_setup_edge();
    fork
      reg_write(A_COMMAND, CMD_SEARCH);
      begin
        wait (apb_psel === 1'b1);
        @(posedge pclk);
        @(posedge clk_core);
        @(negedge clk_core);
        start_edge = edge_count;
      end
    join
  endtask

  // A BIST start in the FINISH cycle of a search must still abandon it. The
  // first search, on a still history, measures the edge of its event, and the
  // repeat raises test_bist_start so that bist_stop rises with FINISH.
  task automatic bist_at_search_finish();
    longint start_edge, event_edge, search_length, finish_edge;
    int events_before;
    bit [31:0] data;
    note("memory test started in the last cycle of a search");
    config_write(A_SRCHCFG, {16'hFFFF, 16'd0});
    config_write(A_BISTCFG, 32'd0);

    // time a search that no lag can end
    timed_search(start_edge);
    while (!(evt_valid === 1'b1 && evt_data[63:60] == EV_NO_PERIOD)) @(negedge clk_core);
    event_edge = edge_count;
    search_length = event_edge - start_edge;
    core_cycles(4);
    reg_write(A_IRQ_ST, 32'h4);

    // The event leaves three edges after FINISH is entered: evt_period_valid,
    // the queue entry, then evt_valid. The pin passes two synchronizer flops
    // and the edge detect before bist_stop rises.
    events_before = search_events;
    timed_search(start_edge);
    finish_edge = start_edge + search_length - 3;
    scenario(edge_count < finish_edge - 3, "search still ahead of its FINISH cycle");
    // test_bist_done is already low after the core reset, so the start is
    // taken at the edge where bist_stop rises
    bist_expected = 1'b1;
    wait_edges_until(finish_edge - 3);
    test_bist_start = 1'b1;
    wait_edges_until(finish_edge);
    bist_started();
    core_cycles(8);
    test_bist_start = 1'b0;

    // check the abandoned search during and after the run
    reg_read(A_STATUS, data);
    if (data[0] || !data[4]) fail($sformatf("STATUS %h during the memory test, expected SEARCH_BUSY low", data));
    while (model.bist_busy) @(negedge clk_core);
    core_cycles(200);
    if (search_events != events_before) fail("search event after a search abandoned by the memory test");
    reg_read(A_STATUS, data);
    if (data[1:0] != 2'b00) fail($sformatf("STATUS %h after an abandoned search", data));
    reg_read(A_IRQ_ST, data);
    if (data[2]) fail("SEARCH_DONE set by an abandoned search");
    reg_read(A_RESULT, data);
    if (data[17:16] != 2'b00) fail($sformatf("RESULT %h after an abandoned search", data));
  endtask

  // search: periodic histories, writes during the passes, window reads
  task automatic test_search();
    int periods[3] = '{3, 24, 200};
    int short_periods[2] = '{16, 13};
    bring_up();
    config_write(A_IRQ_EN, 32'h1F);
    config_write(A_CTRL, 32'h1);
    foreach (periods[n]) begin
      note($sformatf("history of period %0d", periods[n]));
      put_periodic_history(periods[n], HISTORY_SLOTS + 2);
      if (periods[n] == 24) begin
        stream_hold = 1'b1;
        quiet_command(CMD_SEARCH);
        reads_during_search();
        wait_search_done(400000);
        stream_hold = 1'b0;
      end else begin
        fork
          begin
            window_command(CMD_SEARCH);
            reads_during_search();
          end
          begin
            while (!model.search_busy) put_level(330, search_levels[last_level == 3 ? 1 : 3]);
            put_minimum_dwells_during_search();
          end
        join
      end
      wait_search_done(400000);
      scenario(model.last_period == periods[n], $sformatf("period %0d found", periods[n]));
      drain_stream();
      read_search_result();
    end

    note("pair and tolerance limits on a still history");
    stream_hold = 1'b1;
    config_write(A_SRCHCFG, {16'd400, 16'd0});
    quiet_command(CMD_SEARCH);
    wait_search_done(400000);
    read_search_result();
    config_write(A_SRCHCFG, {16'd16, 16'hFFFF});
    quiet_command(CMD_SEARCH);
    wait_search_done(400000);
    scenario(model.last_period == 1, "period 1 with any tolerance");
    read_search_result();
    config_write(A_SRCHCFG, {16'd0, 16'd40});
    quiet_command(CMD_SEARCH);
    wait_search_done(400000);
    read_search_result();

    // Spend part of the mismatch allowance: one odd dwell gives lag 24 two
    // mismatches, which a tolerance of 2 must still accept
    note("one odd dwell in a history of period 24, tolerance 2");
    stream_hold = 1'b0;
    put_history_with_odd_dwell(24, HISTORY_SLOTS + 2, 250);
    stream_hold = 1'b1;
    config_write(A_SRCHCFG, {16'd16, 16'd2});
    quiet_command(CMD_SEARCH);
    wait_search_done(400000);
    scenario(model.last_period == 24, "period 24 found with two mismatches allowed");
    read_search_result();
    config_write(A_SRCHCFG, {16'd16, 16'd1});
    quiet_command(CMD_SEARCH);
    wait_search_done(400000);
    read_search_result();

    // Short histories after a core reset reach other lanes
    foreach (short_periods[n]) begin
      note($sformatf("core reset and a short history of period %0d", short_periods[n]));
      core_reset_pulse();
      while (core_reset_state != 0) @(negedge pclk);
      config_write(A_IRQ_EN, 32'h1F);
      config_write(A_CTRL, 32'h1);
      stream_hold = 1'b0;
      put_periodic_history(short_periods[n], 2 * short_periods[n] + 20);
      stream_hold = 1'b1;
      quiet_command(CMD_SEARCH);
      wait_search_done(400000);
      scenario(model.last_period == short_periods[n], $sformatf("period %0d found", short_periods[n]));
      read_search_result();
    end

    bist_at_search_finish();

    // Every lag up to 17 mismatches in all its pairs, so a tolerance of exactly
    // that count makes it the winner and exceeds the lag before it by one.
    // Lags 1 to 17 put the winner in every lane once.
    note("allowance spent exactly in every lane");
    core_reset_pulse();
    while (core_reset_state != 0) @(negedge pclk);
    config_write(A_IRQ_EN, 32'h1F);
    config_write(A_CTRL, 32'h1);
    stream_hold = 1'b0;
    put_distinct_history(34);
    stream_hold = 1'b1;
    core_cycles(RECORD_WINDOW + 20);
    scenario(model.history_count == 33, "33 signatures in the history");
    for (int lag = 1; lag <= 17; lag++) begin
      int allowance;
      bit [31:0] data;
      allowance = model.history_count - lag;
      config_write(A_SRCHCFG, {16'd16, 16'(allowance)});
      quiet_command(CMD_SEARCH);
      wait_search_done(20000);
      scenario(model.last_period == lag && model.last_mismatches == allowance,
               $sformatf("lag %0d found with all %0d mismatches allowed", lag, allowance));
      reg_read(A_RESULT, data);
    end
    stream_hold = 1'b0;
  endtask

  // apb: register map, access rules and the interrupt
  task automatic test_apb();
    bit [31:0] data;
    bit [31:0] patterns[5];
    int rw_registers[6] = '{A_CTRL, A_IRQ_EN, A_THRESH, A_DETCFG, A_SRCHCFG, A_BISTCFG};
    int read_only[7] = '{A_ID, A_STATUS, A_RESULT, A_RDCOUNT, A_WRCOUNT, A_EVTLOST, A_BISTST};
    int unmapped[20] = '{'h0040, 'h0044, 'h0080, 'h00FC, 'h0144, 'h0148, 'h0200, 'h0400, 'h1000, 'h2000,
                         'h3FFC, 'h6000, 'h7000, 'h7FFC, 'h9000, 'hA000, 'hC000, 'hFFFC, 'h0104 | 'h8000, 'h4000 | 'h2000};
    bring_up();

    note("reset values");
    read_all_registers();
    reg_read(A_COMMAND, data);

    note("read-write registers");
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h5555_5555, 32'hAAAA_AAAA, $urandom};
    foreach (patterns[p]) begin
      foreach (rw_registers[r]) begin
        reg_write(rw_registers[r], (rw_registers[r] == A_CTRL) ? (patterns[p] & 32'h2) : patterns[p]);
        reg_read(rw_registers[r], data);
      end
      for (int w = 0; w < 17; w++) begin
        reg_write(A_REF + 4 * w, patterns[p] ^ (w * 32'h0101_0101));
        reg_read(A_REF + 4 * w, data);
      end
    end
    for (int w = 0; w < 17; w++) reg_read(A_REF + 4 * w, data);

    note("address bits 1 and 0 are ignored");
    reg_write(A_THRESH | 3, 32'h0002_3456);
    reg_read(A_THRESH | 1, data);
    reg_write(A_DETCFG | 2, 32'h5);
    reg_read(A_DETCFG | 3, data);

    note("read-only and write-only registers");
    foreach (read_only[r]) begin
      reg_write(read_only[r], $urandom);
      reg_read(read_only[r], data);
    end
    reg_write(A_RECORDS + 4 * ($urandom % 2048), $urandom);
    reg_write(A_SIGS + 4 * ($urandom % 512), $urandom);
    reg_write(A_SCHED + 4 * ($urandom % 512), $urandom);
    reg_write(A_COMMAND, 32'h0);
    reg_read(A_COMMAND, data);
    reg_write(A_COMMAND, 32'hFFFF_FFE0);
    reg_read(A_STATUS, data);

    note("unmapped addresses");
    foreach (unmapped[u]) begin
      reg_write(unmapped[u], 32'hFFFF_FFFF);
      reg_read(unmapped[u], data);
    end
    repeat (16) begin
      int address;
      do address = $urandom & 'hFFFC;
      while (model.mapped(address));
      reg_write(address, $urandom);
      reg_read(address | ($urandom % 4), data);
    end
    read_all_registers();

    note("back-to-back transfers");
    for (int n = 0; n < 12; n++) begin
      reg_write(A_THRESH, 32'h1_0000 + n);
      reg_read(A_THRESH, data);
      reg_read(A_ID, data);
      reg_write(A_BISTCFG, n);
    end
    reg_write(A_THRESH, 32'h1_0000);
    reg_write(A_BISTCFG, 32'h1);
    reg_write(A_DETCFG, 32'h2);

    note("interrupt status and enable");
    reg_write(A_IRQ_EN, 32'h0);
    quiet_command(CMD_SEARCH);
    wait_search_done(100000);
    reg_read(A_IRQ_ST, data);
    reg_read(A_RESULT, data);
    check_irq();
    reg_write(A_IRQ_EN, 32'h4);
    check_irq();
    reg_write(A_IRQ_ST, 32'h1B);
    reg_read(A_IRQ_ST, data);
    check_irq();
    reg_write(A_IRQ_ST, 32'h4);
    reg_read(A_IRQ_ST, data);
    check_irq();

    note("a bank handed over");
    config_write(A_CTRL, 32'h1);
    reg_write(A_IRQ_EN, 32'h1);
    put_level(400, 100);
    put_level(400, 30);
    put_level(400, 100);
    put_level(400, 30);
    quiet_command(CMD_FLUSH);
    reg_read(A_IRQ_ST, data);
    reg_read(A_STATUS, data);
    reg_read(A_RDCOUNT, data);
    check_irq();
    read_records(0, 4);
    for (int s = 0; s < 4; s++) reg_read(A_SIGS + 4 * s, data);
    reg_read(A_SCHED, data);
    reg_write(A_IRQ_ST, 32'h1);
    check_irq();
    reg_write(A_DROPS, 32'hFFFF_FFFF);
    reg_read(A_DROPS, data);
    reg_write(A_COMMAND, CMD_CLEAR_LOST);
    reg_read(A_STATUS, data);
    config_write(A_CTRL, 32'h0);
    read_all_registers();
    scenario(prdata_idle_cycles > 0 && prdata_hold_cycles > 0, "apb_prdata judged while idle and after a read");
  endtask

  // Memory test started from APB, with the stream still and the run length measured
  task automatic bist_from_command();
    bit [31:0] data;
    stream_hold = 1'b1;
    core_cycles(16);
    while (edge_count <= model.last_close_edge + RECORD_WINDOW) @(negedge clk_core);
    bist_expected = 1'b1;
    reg_write(A_COMMAND, CMD_BIST);
    bist_started();
    core_cycles(400);
  endtask

  task automatic reads_during_bist();
    bit [31:0] data;
    reg_read(A_STATUS, data);
    reg_read(A_BISTST, data);
    reg_read(A_RECORDS + 4 * ($urandom % 2048), data);
    reg_read(A_SIGS + 4 * ($urandom % 512), data);
    reg_read(A_SCHED + 4 * ($urandom % 512), data);
    reg_read(A_ID, data);
    reg_read(A_RDCOUNT, data);
    reg_write(A_RECORDS, $urandom);
  endtask

  // Traffic during the run, then a still stream around its end
  task automatic traffic_during_bist(int cycles);
    longint stop_edge;
    stream_hold = 1'b0;
    stop_edge = edge_count + cycles;
    fork
      begin
        int d;
        d = 0;
        while (edge_count < stop_edge) begin
          put_level(MIN_DWELL + 10 * (d % 3), (d % 2) ? 100 : 40);
          d++;
        end
      end
      begin
        reads_during_bist();
        reg_write(A_COMMAND, CMD_BIST);
        test_bist_start = 1'b1;
        core_cycles(20);
        test_bist_start = 1'b0;
        reads_during_bist();
      end
    join
    stream_hold = 1'b1;
    while (model.bist_busy) @(negedge clk_core);
    core_cycles(20);
  endtask

  task automatic reads_after_bist();
    bit [31:0] data;
    reg_read(A_STATUS, data);
    reg_read(A_BISTST, data);
    reg_read(A_RDCOUNT, data);
    reg_read(A_WRCOUNT, data);
    reg_read(A_DROPS, data);
    reg_read(A_IRQ_ST, data);
    check_irq();
    read_records(0, 2);
    read_records(511, 1);
    read_window_sample(A_SIGS, 4);
    read_window_sample(A_SCHED, 4);
  endtask

  // bist: runs from APB and from the pin during traffic
  task automatic test_bist();
    bit [31:0] data;
    longint first_length;
    int drops_before;
    bring_up();
    load_reference(1'b1);
    config_write(A_IRQ_EN, 32'h1F);
    config_write(A_CTRL, 32'h3);

    note("state before the run");
    for (int d = 0; d < 16; d++) begin
      put_level(200, (d % 2) ? 100 : 40);
      if (d % 4 == 1) put_header(100, 0.01);
      put_level(150, (d % 2) ? 100 : 40);
    end
    quiet_command(CMD_FLUSH);
    read_records(0, 3);
    quiet_command(CMD_RELEASE);
    for (int d = 0; d < 6; d++) put_level(340, (d % 2) ? 40 : 100);
    reg_read(A_WRCOUNT, data);
    read_window_sample(A_SIGS, 3);
    quiet_command(CMD_SEARCH);
    reg_read(A_BISTST, data);

    note("memory test from APB during traffic");
    drops_before = model.view.drops;
    bist_from_command();
    scenario(!model.search_busy, "search abandoned");
    traffic_during_bist(20000);
    first_length = bist_length;
    scenario(model.bist_drops > 20, "dwells ended during the run");
    reads_after_bist();
    reg_write(A_COMMAND, CMD_CLEAR_LOST);
    reg_read(A_STATUS, data);
    reg_write(A_IRQ_ST, 32'h8);
    if (first_length < 34816 || first_length > 34816 + 600)
      fail($sformatf("memory test took %0d cycles with BISTCFG 1", first_length));

    note("logging after the run");
    stream_hold = 1'b0;
    for (int d = 0; d < 8; d++) begin
      put_level(200, (d % 2) ? 100 : 40);
      if (d % 3 == 2) put_header((d % 2) ? 100 : 40, -0.01);
      put_level(150, (d % 2) ? 100 : 40);
    end
    quiet_command(CMD_FLUSH);
    read_records(0, model.view.read_count + 1);
    for (int s = 0; s < 10; s++) reg_read(A_SIGS + 4 * s, data);
    quiet_command(CMD_RELEASE);
    stream_hold = 1'b1;
    quiet_command(CMD_SEARCH);
    wait_search_done(100000);
    read_search_result();

    note("memory test from test_bist_start with APB at the same time");
    config_write(A_BISTCFG, 32'd3);
    core_cycles(16);
    bist_expected = 1'b1;
    fork
      begin
        test_bist_start = 1'b1;
        while (test_bist_done !== 1'b0) @(negedge clk_core);
        bist_started();
        core_cycles(10);
        test_bist_start = 1'b0;
      end
      begin
        bit [31:0] unused;
        bit error, cut;
        int waits;
        apb_transfer(1'b1, A_COMMAND, CMD_BIST, unused, error, waits, cut);
        if (error) fail("BIST_START answered with an error");
      end
    join
    core_cycles(400);
    traffic_during_bist(20000);
    if (bist_runs != 2) fail($sformatf("%0d memory test runs, expected 2", bist_runs));
    if (bist_length - first_length < 4096 - 24 || bist_length - first_length > 4096 + 24)
      fail($sformatf("BISTCFG 3 run took %0d cycles against %0d with BISTCFG 1", bist_length, first_length));
    reads_after_bist();
    stream_hold = 1'b0;

    // A start pin held high through a core reset starts nothing
    note("test_bist_start held high through a core reset");
    test_bist_start = 1'b1;
    core_reset_pulse();
    while (core_reset_state != 0) @(negedge pclk);
    core_cycles(200);
    if (test_bist_done !== 1'b0) fail("test_bist_done high after a core reset with the start pin held");
    begin
      bit [31:0] status;
      reg_read(A_STATUS, status);
      if (status[4]) fail("memory test started by a start pin held high through the core reset");
    end
    test_bist_start = 1'b0;
    core_cycles(20);
  endtask

  // resets: core and APB resets alone, together, across transfers and events
  realtime reset_assert_time = 0.0;

  task automatic assert_core_reset();
    detect_t saved_detects[$];
    queued_t saved_queued[$];
    longint saved_edges[$];
    saved_detects = model.detect_queue;
    saved_queued = model.queued_events;
    saved_edges = model.detect_edges;
    rst_core_n = 1'b0;
    reset_assert_time = $realtime;
    reset_first_edge = edge_count + 1;
    reset_idle_until = 64'h7FFF_FFFF_FFFF;
    model_live = 1'b0;
    core_reset_state = 1;
    model.core_reset(1'b1);
    foreach (saved_detects[n]) if (saved_detects[n].edge_index <= reset_first_edge + 1) model.detect_queue.push_back(saved_detects[n]);
    model.queued_events = saved_queued;
  endtask

  task automatic release_core_reset();
    // Keep tvalid low while the core ignores samples after its reset
    hold_requests++;
    rst_core_n = 1'b1;
    core_reset_state = 2;
    reset_idle_until = edge_count + 4;
    fork
      begin
        repeat (14) @(posedge pclk);
        core_reset_state = 0;
      end
    join_none
    core_cycles(8);
    model_live = 1'b1;
    hold_requests--;
  endtask

  task automatic core_reset_pulse();
    assert_core_reset();
    fork
      repeat (8) @(posedge clk_core);
      repeat (3) @(posedge pclk);
    join
    #0.7;
    release_core_reset();
  endtask

  task automatic apb_reset_pulse();
    presetn = 1'b0;
    #1.0;
    if (irq !== 1'b0) fail("irq still high 1 ns after presetn fell");
    fork
      repeat (3) @(posedge clk_core);
      repeat (3) @(posedge pclk);
    join
    #1.1;
    if (irq !== 1'b0) fail("irq high during presetn");
    presetn = 1'b1;
  endtask

  task automatic reconfigure();
    while (core_reset_state != 0) @(negedge pclk);
    for (int w = 0; w < 17; w++) config_write(A_REF + 4 * w, ref_image[w]);
    config_write(A_IRQ_EN, 32'h1F);
    config_write(A_DETCFG, 32'h5);
    config_write(A_CTRL, 32'h3);
  endtask

  // A reset asserted in the given pclk cycle of a THRESH transfer
  task automatic cut_case(bit core_side, bit write, int cycle);
    bit [31:0] data, value, old_value, unused;
    bit error, cut;
    int waits;
    realtime done_time;
    value = 32'h0_5A00 + cycle;
    old_value = model.threshold;
    stream_hold = 1'b1;
    fork
      begin
        apb_transfer(write, A_THRESH, value, data, error, waits, cut);
        done_time = $realtime - PCLK_PERIOD / 2.0;
      end
      begin
        @(negedge pclk);
        if (cycle == 0) #3.0;
        else begin
          repeat (cycle) @(posedge pclk);
          #3.0;
        end
        if (core_side) core_reset_pulse();
        else apb_reset_pulse();
      end
    join
    if (core_side) begin
      // The APB side learns of the core reset through synchronizers, so an answer that was
      // already crossing may still arrive without an error for three edges of each clock.
      if (!cut && done_time >= reset_assert_time + 3.0 * PCLK_PERIOD + 3.0 * core_period && !error)
        fail($sformatf("%s cut by rst_core_n in cycle %0d answered without error %0.1f ns after the reset",
                       write ? "write" : "read", cycle, done_time - reset_assert_time));
      if (!cut && !error && !write && data != old_value)
        fail($sformatf("read answered around the core reset gave %h, expected %h", data, old_value));
      while (core_reset_state != 0) @(negedge pclk);
      apb_transfer(1'b0, A_THRESH, 0, data, error, waits, cut);
      if (error || (data != 32'h1_0000 && !(write && data == value)))
        fail($sformatf("THRESH after a write cut by rst_core_n is %h (error %b)", data, error));
      if (write && data == value) model.reg_write(A_THRESH, value, edge_count);
      reg_read(A_DETCFG, data);
    end else begin
      if (!cut && !error && !write && data != old_value)
        fail($sformatf("read completed old_value presetn gave %h", data));
      reg_read(A_DETCFG, data);
      apb_transfer(1'b0, A_THRESH, 0, data, error, waits, cut);
      if (error || (data != old_value && !(write && data == value)))
        fail($sformatf("THRESH after a transfer cut by presetn is %h, earlier %h", data, old_value));
      if (write && data == value) model.reg_write(A_THRESH, value, edge_count);
    end
  endtask

  // Wait for a pclk falling edge from which apb_transfer's setup edge, one
  // pclk cycle later, lies at least 1 ns clear of every clk_core edge
  task automatic align_setup_edge();
    realtime setup_time, margin;
    forever begin
      @(negedge pclk);
      setup_time = $realtime + 1.5 * PCLK_PERIOD;
      margin = core_period - (setup_time - last_core_edge - core_period * $floor((setup_time - last_core_edge) / core_period));
      if (margin >= 1.0 && margin <= core_period - 1.0) break;
    end
  endtask

  // A THRESH write cut by presetn 1 ns after the given number of clk_core
  // edges have sampled its request. Seen for one cycle, the request falls
  // before the core can answer and the write is dropped. Seen for two, the
  // core answers it and the write takes effect.
  task automatic cut_after_core_edges(int edges);
    bit [31:0] data, value, unused;
    bit error, cut;
    int waits;
    realtime setup_time;
    value = 32'h0_6600 + edges;
    stream_hold = 1'b1;
    core_cycles(16);
    align_setup_edge();
    fork
      apb_transfer(1'b1, A_THRESH, value, unused, error, waits, cut);
      begin
        wait (apb_psel === 1'b1);
        @(posedge pclk);
        setup_time = $realtime;
        @(posedge clk_core);
        scenario($realtime - setup_time >= 0.5, "clk_core edge clear of the setup edge");
        repeat (edges - 1) @(posedge clk_core);
        #1.0;
        apb_reset_pulse();
      end
    join
    scenario(cut, "write cut by presetn");
    if (edges > 1) model.reg_write(A_THRESH, value, edge_count);
    reg_read(A_THRESH, data);
    note($sformatf("write seen by %0d clk_core edges before presetn: THRESH %h", edges, data));
  endtask

  // A THRESH write held as a normal transfer, timed to the clk_core edge.
  // The request rises at the setup edge, passes the two synchronizer flops at
  // the first two clk_core edges after it, is decoded at the third, and
  // THRESH loads at the fourth. The compare at edge 9 of the symbol
  // registered eight edges earlier is the first to use the new value, so the
  // model takes the write just before that symbol. The stream runs without
  // gaps, and the old value lies above every metric, so the first DETECT
  // names the cycle of the write.
  task automatic threshold_write_timing();
    bit [31:0] unused, old_value, new_value;
    bit error, cut, streaming;
    int waits;
    realtime setup_time, since_edge;
    longint first_core_edge, first_symbol_edge;
    old_value = model.threshold;
    new_value = 32'd256;
    config_write(A_THRESH, 32'hF_FFFF);
    streaming = 1'b1;
    stream_hold = 1'b0;
    fork
      while (streaming) put_level(20, 100);
      begin
        core_cycles(HEADER_SYMBOLS + 40);
        scenario(model.correlator.eligible, "correlator filled before the THRESH write");

        // Choose a setup edge 3.5 pclk cycles ahead, at least 1 ns clear of every clk_core edge
        forever begin
          @(negedge pclk);
          setup_time = $realtime + 3.5 * PCLK_PERIOD;
          since_edge = setup_time - last_core_edge - core_period * $floor((setup_time - last_core_edge) / core_period);
          if (since_edge >= 1.0 && since_edge <= core_period - 1.0) break;
        end
        first_core_edge = edge_count + longint'($floor((setup_time - last_core_edge) / core_period)) + 1;
        first_symbol_edge = first_core_edge + 3 - 8;
        scenario(edge_count < first_symbol_edge - 2, "write planned ahead of its first symbol");

        fork
          begin
            repeat (2) @(negedge pclk);
            apb_transfer(1'b1, A_THRESH, new_value, unused, error, waits, cut);
          end
          begin
            wait (apb_psel === 1'b1);
            @(posedge pclk);
            scenario($realtime > setup_time - 0.01 && $realtime < setup_time + 0.01, "setup edge where planned");
          end
          begin
            // Hand the new value to the model once the symbol before is in
            do begin
              @(negedge clk_core);
              #0.1;
            end while (edge_count < first_symbol_edge - 2);
            model.reg_write(A_THRESH, new_value, edge_count);
            @(negedge clk_core);
            #0.1;
            scenario(model.detect_queue.size() == 1 &&
                     model.detect_queue[0].edge_index == first_symbol_edge + DETECT_LATENCY,
                     "DETECT of the first symbol judged against the new THRESH");
          end
        join
        if (cut || error || waits < 4)
          fail($sformatf("THRESH write timed to the clk_core edge: cut %b, pslverr %b, %0d wait states", cut, error, waits));
        note($sformatf("THRESH write set up %0.3f ns after a clk_core edge, first symbol at edge %0d",
                       since_edge, first_symbol_edge));
        core_cycles(300);
        streaming = 1'b0;
      end
    join
    drain_stream();
    stream_hold = 1'b1;
    drain_events(4000);
    config_write(A_THRESH, old_value);
  endtask

  // Negative reference parts of one segment
  function automatic void count_negative_parts(int segment, output int negative_i, output int negative_q);
    negative_i = 0;
    negative_q = 0;
    for (int n = SEGMENT_SYMBOLS * segment; n < SEGMENT_SYMBOLS * (segment + 1); n++) begin
      negative_i += ref_bit(2 * n);
      negative_q += ref_bit(2 * n + 1);
    end
  endfunction

  // A core reset returns every REF word to 0, so with no REF write after it
  // the correlator matches a run of 1 + j symbols. Every segment must have
  // counted negative parts before the reset for the check to see a count
  // that the reset missed.
  task automatic reference_after_core_reset();
    longint detects_before;
    int negative_i, negative_q;
    for (int k = 0; k < SEGMENTS; k++) begin
      count_negative_parts(k, negative_i, negative_q);
      scenario(negative_i > 0 && negative_q > 0, $sformatf("negative I and Q parts in segment %0d", k));
    end
    stream_hold = 1'b1;
    drain_events(4000);
    core_reset_pulse();
    while (core_reset_state != 0) @(negedge pclk);
    config_write(A_CTRL, 32'h3);

    detects_before = model.detect_count;
    stream_hold = 1'b0;
    put_level(300, 40);
    put_level(100, 100);
    repeat (HEADER_SYMBOLS) put_qpsk(100, 1'b0, 1'b0, 0.0);
    put_level(100, 100);
    put_level(330, 40);
    drain_stream();
    stream_hold = 1'b1;
    core_cycles(RECORD_WINDOW + 20);
    note($sformatf("%0d DETECT after the core reset, last metric %0d against THRESH %0d",
                   model.detect_count - detects_before, model.correlator.detect_metric, model.threshold));
    scenario(model.detect_count > detects_before && model.correlator.detect_metric > 3 * model.threshold,
             "DETECT well above THRESH from the reset reference");

    quiet_command(CMD_FLUSH);
    read_records(0, model.view.read_count);
    quiet_command(CMD_RELEASE);
  endtask

  // A read whose setup edge is the first pclk edge after presetn rises, with
  // the core in reset so that the pclk side answers it alone
  task automatic read_after_release(output int waits);
    bit [31:0] data;
    bit error, cut;
    presetn = 1'b0;
    fork
      repeat (3) @(posedge clk_core);
      repeat (3) @(posedge pclk);
    join
    @(negedge pclk);
    fork
      apb_transfer(1'b0, A_ID, 32'd0, data, error, waits, cut);
      begin
        @(negedge pclk);
        #1.0 presetn = 1'b1;
      end
    join
    if (cut || !error) fail($sformatf("read just after presetn with the core in reset: cut %b, pslverr %b", cut, error));
  endtask

  // presetn released through its synchronizer, and straight from the port in test mode
  task automatic release_timing();
    bit [31:0] data;
    bit error, cut;
    int base_waits, func_waits, test_waits;
    stream_hold = 1'b1;
    drain_events(4000);
    assert_core_reset();
    fork
      repeat (8) @(posedge clk_core);
      repeat (4) @(posedge pclk);
    join
    apb_transfer(1'b0, A_ID, 32'd0, data, error, base_waits, cut);
    if (cut || !error) fail($sformatf("read with the core in reset: cut %b, pslverr %b", cut, error));
    read_after_release(func_waits);
    note($sformatf("core in reset: %0d wait states, %0d just after presetn", base_waits, func_waits));
    if (func_waits != base_waits + 2)
      fail($sformatf("read just after presetn had %0d wait states, expected %0d", func_waits, base_waits + 2));

    // Scan controls: test mode on, shift off
    test_mode = 1'b1;
    read_after_release(test_waits);
    note($sformatf("test mode: %0d wait states just after presetn", test_waits));
    if (test_waits != base_waits)
      fail($sformatf("read just after presetn in test mode had %0d wait states, expected %0d", test_waits, base_waits));
    core_cycles(4);
    test_mode = 1'b0;
    #0.7;
    release_core_reset();
  endtask

  // A core reset released with a symbol in every cycle. The first three
  // cycles after the release are ignored, so the model takes symbols from
  // the fourth edge on and the DWELL timestamps show any shift.
  task automatic release_under_symbols();
    bit traffic_on;
    longint driven_at_release;
    stream_hold = 1'b0;
    traffic_on = 1'b1;
    fork
      begin
        int d;
        d = 0;
        while (traffic_on) begin
          put_level(400, (d % 2) ? 100 : 40);
          d++;
        end
      end
      begin
        core_cycles(40);
        assert_core_reset();
        fork
          repeat (8) @(posedge clk_core);
          repeat (3) @(posedge pclk);
        join

        // Release just after an edge, clear of the synchronizer's sampling
        @(posedge clk_core);
        #0.7;
        rst_core_n = 1'b1;
        driven_at_release = valid_driven;
        core_reset_state = 2;
        reset_idle_until = edge_count + 4;
        fork
          begin
            repeat (14) @(posedge pclk);
            core_reset_state = 0;
          end
        join_none
        repeat (3) @(posedge clk_core);
        #1.0;
        scenario(valid_driven - driven_at_release == 3, "a symbol in each of the three cycles after the release");
        model_live = 1'b1;

        reconfigure();
        wait_dwells(model.dwell_count + 4);
        traffic_on = 1'b0;
      end
    join
    drain_stream();
    note($sformatf("release under symbols: %0d DWELL events, last at timestamp %0d", dwell_events_seen,
                   last_dwell_time));
  endtask

  task automatic test_resets();
    bit [31:0] data;
    bit traffic_on;
    bring_up();
    load_reference(1'b1);
    reconfigure();

    traffic_on = 1'b1;
    fork
      begin
        int d;
        d = 0;
        while (traffic_on) begin
          put_level(200, (d % 2) ? 100 : 40);
          if (d % 2) put_header(100, 0.01);
          put_level(150, (d % 2) ? 100 : 40);
          d++;
        end
      end
      begin
        core_cycles(3000);
        note("rst_core_n alone, minimum length");
        core_reset_pulse();
        reg_read(A_THRESH, data);
        read_all_registers();
        reconfigure();
        core_cycles(2500);

        note("presetn alone, minimum length");
        quiet_command(CMD_FLUSH);
        check_irq();
        apb_reset_pulse();
        reg_read(A_DETCFG, data);
        check_irq();
        read_all_registers();
        core_cycles(1500);

        note("both resets together");
        presetn = 1'b0;
        core_reset_pulse();
        presetn = 1'b1;
        reg_read(A_ID, data);
        read_all_registers();
        reconfigure();
        core_cycles(2000);
        traffic_on = 1'b0;
      end
    join
    drain_stream();

    note("rst_core_n alone, then the reference that it leaves");
    reference_after_core_reset();
    reconfigure();

    note("resets in every cycle of a transfer");
    for (int side = 0; side < 2; side++)
      for (int write = 0; write < 2; write++)
        for (int cycle = 0; cycle < 10; cycle++) begin
          cut_case(side == 0, write, cycle);
          if (side == 0 && cycle == 9) reconfigure();
        end
    reconfigure();

    note("presetn after one and two clk_core edges of a write request");
    cut_after_core_edges(1);
    cut_after_core_edges(2);

    note("THRESH write held until its answer, timed to the clk_core edge");
    threshold_write_timing();

    note("presetn release, in operation and in test mode");
    release_timing();
    reconfigure();

    note("presetn during a window read held by a search");
    stream_hold = 1'b0;
    for (int d = 0; d < 24; d++) put_level(MIN_DWELL + 20, (d % 2) ? 100 : 40);
    quiet_command(CMD_SEARCH);
    fork
      reg_read(A_SIGS + 4 * 5, data);
      begin
        @(negedge pclk);
        repeat (4) @(posedge pclk);
        #2.0;
        apb_reset_pulse();
      end
    join
    config_write(A_THRESH, 32'h0_7777);
    reg_read(A_THRESH, data);
    wait_search_done(100000);

    note("rst_core_n just before the edges of an event in flight");
    for (int d = 0; d < 12; d++) begin
      longint due;
      stream_hold = 1'b0;
      put_level(300, 100);
      put_header(100, 0.0);

      // Look just after each falling edge, once the driver has handed the symbol to the model
      while (model.detect_queue.size() == 0 && (stream.size() > 0 || s_axis_tvalid)) begin
        @(negedge clk_core);
        #0.1;
      end
      scenario(model.detect_queue.size() > 0, "detection in flight");
      if (model.detect_queue.size() == 0) continue;
      due = model.detect_queue[model.detect_queue.size() - 1].edge_index;
      scenario(edge_count <= due - d - 1, "reset edge still ahead");
      note($sformatf("rst_core_n %0d edges before the launch edge", d));
      while (edge_count < due - d - 1) begin
        @(negedge clk_core);
        #0.1;
      end
      #(core_period / 2.0 - 0.6);
      core_reset_pulse();
      reconfigure();
    end
    stream_hold = 1'b0;
    put_level(400, 100);

    note("core reset released with symbols in every cycle");
    release_under_symbols();
    scenario(prdata_idle_cycles > 0 && prdata_hold_cycles > 0, "apb_prdata judged while idle and after a read");
  endtask

  // Power of the quantized levels chosen within their bins
  function automatic void pick_sample(int level_i, int level_q, int target, output int i_value, output int q_value);
    int best;
    best = 1 << 30;
    for (int a = 32 * level_i; a < 32 * level_i + 32; a++)
      for (int b = 32 * level_q; b < 32 * level_q + 32; b++)
        if ((a * a + b * b - target) * (a * a + b * b - target) < best) begin
          best = (a * a + b * b - target) * (a * a + b * b - target);
          i_value = a;
          q_value = b;
        end
  endfunction

  // events: a run of DETECT events that overflows the queue
  task automatic test_events();
    bit [31:0] data;
    int steps[7][2] = '{'{1, 0}, '{2, 0}, '{3, 0}, '{3, -1}, '{3, -2}, '{3, -3}, '{3, -4}};
    int bounds[6] = '{0, 100, 430, 760, 1090, 1420};
    int targets[6] = '{1100, 4500, 9500, 16000, 13500, 20000};
    int i_value, q_value, segment;
    longint detects_before;
    bring_up();
    load_reference(1'b0);
    config_write(A_DETCFG, 32'd4);
    config_write(A_THRESH, 32'hF_FFFF);
    config_write(A_IRQ_EN, 32'h1F);
    config_write(A_CTRL, 32'h3);

    note("one record handed over, then a full write bank");
    put_level(330, 100);
    put_level(330, 40);
    quiet_command(CMD_FLUSH);
    while (model.drop_events < 2) put_level(MIN_DWELL, (model.dwell_count % 2) ? 100 : 40);
    put_level(330, 100);
    note($sformatf("%0d records dropped", model.drop_events));

    note("rising metric for 1,890 symbols");
    pick_sample(0, 0, 1100, i_value, q_value);
    repeat (350) put(i_value, q_value);
    config_write(A_THRESH, 32'd0);
    drain_stream();
    detects_before = model.detect_count;
    for (int s = 0; s < 7 * HEADER_SYMBOLS; s++) begin
      segment = 0;
      for (int b = 0; b < 6; b++) if (s >= bounds[b]) segment = b;
      pick_sample(steps[s / HEADER_SYMBOLS][0], steps[s / HEADER_SYMBOLS][1], targets[segment], i_value, q_value);
      put(i_value, q_value);
    end
    repeat (400) put(i_value, q_value);
    drain_stream();
    scenario(model.detect_count - detects_before >= 7 * HEADER_SYMBOLS, "a DETECT for every symbol of the run");
    scenario(model.evtlost > 0, "events lost to the full queue");
    stream_hold = 1'b1;
    core_cycles(RECORD_WINDOW + 40);
    reg_read(A_EVTLOST, data);
    reg_read(A_IRQ_ST, data);
    reg_read(A_DROPS, data);
    check_irq();
    reg_write(A_IRQ_ST, 32'h12);
    reg_read(A_IRQ_ST, data);
    scenario(overflow_events > 0, "OVERFLOW event");
    config_write(A_THRESH, 32'h1_0000);
    stream_hold = 1'b0;
  endtask

  // random: dwells, headers and software traffic against the model
  task automatic test_random();
    bit [31:0] data;
    bit traffic_on;
    int amplitudes[5] = '{20, 40, 70, 100, 127};
    bring_up();
    load_reference(1'b1);
    print_latency = 1'b1;
    config_write(A_IRQ_EN, $urandom & 32'h1F);
    config_write(A_DETCFG, 1 + $urandom % 3);
    config_write(A_THRESH, 32'd40000 + $urandom % 100000);
    config_write(A_CTRL, 32'h3);
    traffic_on = 1'b1;
    fork
      begin
        int level, length, header_at;
        level = 3;
        for (int d = 0; d < 45; d++) begin
          int previous;
          previous = level;
          do level = $urandom % 5;
          while (level == previous);
          length = 330 + $urandom % 700;
          header_at = ($urandom % 2) ? $urandom % (length - 270) : -1;
          gap_percent = ($urandom % 3 == 0) ? $urandom % 20 : 0;
          if (d % 12 == 11) load_reference(1'b1);
          if (header_at >= 0) begin
            put_level(header_at, amplitudes[level]);
            put_header(amplitudes[level], (real'($urandom % 100) - 50.0) / 1000.0);
            put_level(length - header_at - 270, amplitudes[level]);
          end else begin
            put_level(length, amplitudes[level]);
          end
        end
        gap_percent = 0;
        traffic_on = 1'b0;
      end
      begin
        while (traffic_on) begin
          case ($urandom % 14)
            0, 1: reg_read(A_ID + 4 * ($urandom % 16), data);
            2: reg_read(A_RECORDS + 4 * ($urandom % (4 * (model.view.read_count + 1))), data);
            3: reg_read(A_SIGS + 4 * ($urandom % HISTORY_SLOTS), data);
            4: reg_read(A_SCHED + 4 * ($urandom % 16), data);
            5: config_write(A_THRESH, 32'd30000 + $urandom % 150000);
            6: begin
              int word_index;
              word_index = $urandom % 17;
              config_write(A_REF + 4 * word_index, ref_image[word_index]);
            end
            7: begin
              bit [31:0] command;
              command = ($urandom % 2) ? CMD_FLUSH : CMD_RELEASE;
              quiet_command(command);
              note($sformatf("%s: read bank %0d with %0d records, write bank %0d records%s",
                             command == CMD_FLUSH ? "FLUSH" : "RELEASE", model.view.read_bank,
                             model.view.read_count, model.view.write_count, model.view.read_held ? ", held" : ""));
            end
            8: if (!model.search_busy) begin
              quiet_command(CMD_SEARCH);
              note($sformatf("search over %0d signatures", model.latched_count));
            end
            9: reg_write(A_IRQ_ST, $urandom);
            10: reg_write(A_IRQ_EN, $urandom);
            11: reg_write(A_DROPS, $urandom);
            12: begin
              config_write(A_CTRL, 32'h1);
              core_cycles($urandom % 2000);
              config_write(A_CTRL, 32'h3);
            end
            13: config_write(A_DETCFG, $urandom % 8);
          endcase
          core_cycles($urandom % 600);
        end
      end
    join
    for (int w = 0; w < 17; w++) reg_read(A_REF + 4 * w, data);
  endtask

  // Memory test exit with paced levels and boundaries placed on edges
  localparam int STEP_LEAD = 64;
  localparam int EXIT_CHECK_DELAY = 400;

  typedef struct {
    longint edge_index;
    int amplitude;
  } level_step_t;

  level_step_t level_plan[$];
  int base_amplitude = 0;
  bit paced = 1'b0;
  bit collect_drops = 1'b0;
  bit [63:0] drop_seen[$];
  longint exit_length = 0;

  always @(negedge clk_core)
    if (collect_drops && evt_valid === 1'b1 && evt_data[63:60] == EV_DROP) drop_seen.push_back(evt_data);

  function automatic int planned_amplitude(longint edge_index);
    int amplitude;
    amplitude = base_amplitude;
    foreach (level_plan[n]) if (level_plan[n].edge_index <= edge_index) amplitude = level_plan[n].amplitude;
    return amplitude;
  endfunction

  // Keep four symbols queued, each at the level planned for the edge that
  // registers it. The mapping holds only while nothing holds the stream.
  task automatic pace_stream();
    forever begin
      @(negedge clk_core);
      #0.1;
      while (paced && stream.size() < 4)
        put_qpsk(planned_amplitude(edge_count + 2 + stream.size()), $urandom % 2, $urandom % 2, 0.0);
    end
  endtask

  // First boundary on a copy of the detector, from first_edge to last_edge,
  // with the level stepping from old_level to new_level at step_edge
  function automatic longint first_boundary(whb_detector start, longint first_edge, longint last_edge,
                                            longint step_edge, int old_level, int new_level,
                                            output whb_detector probe);
    int amplitude;
    probe = new start;
    for (longint e = first_edge; e <= last_edge; e++) begin
      amplitude = (e >= step_edge) ? new_level : old_level;
      probe.step(amplitude, amplitude, e);
      if (probe.closed) return e;
    end
    return -1;
  endfunction

  // Plan the level steps that make the model's detector mark a boundary at
  // each given edge. Call it 0.2 ns after a falling edge, when the detector
  // has taken the symbol of the next edge and the stream holds the four after it.
  function automatic bit plan_boundaries(longint marks[$], int amplitudes[$]);
    whb_detector probe, trial;
    longint edge_index, found;
    int amplitude;
    bit placed;
    probe = new model.detector;
    edge_index = edge_count + 2;
    amplitude = base_amplitude;
    level_plan.delete();
    foreach (marks[j]) begin
      // run up to the earliest step for this boundary
      if (marks[j] - STEP_LEAD > edge_index) begin
        found = first_boundary(probe, edge_index, marks[j] - STEP_LEAD - 1, marks[j], amplitude, amplitude, trial);
        if (found >= 0) return 1'b0;
        probe = trial;
        edge_index = marks[j] - STEP_LEAD;
      end

      // take the shortest lead that hits the edge
      placed = 1'b0;
      for (int lead = 0; lead <= STEP_LEAD && !placed && marks[j] - lead >= edge_index; lead++) begin
        found = first_boundary(probe, edge_index, marks[j], marks[j] - lead, amplitude, amplitudes[j], trial);
        if (found == marks[j]) begin
          level_plan.push_back('{marks[j] - lead, amplitudes[j]});
          placed = 1'b1;
        end
      end
      if (!placed) return 1'b0;
      probe = trial;
      edge_index = marks[j] + 1;
      amplitude = amplitudes[j];
    end
    return 1'b1;
  endfunction

  // One memory test from APB with boundaries after the fall of
  // test_bist_done and before its rise, each followed by its level
  task automatic exit_run(longint after_fall[$], longint before_rise[$], int levels[$], output longint rise_edge);
    longint fall_edge, marks[$];
    bit measured;
    whb_record rec;
    measured = test_bist_done === 1'b1;
    drop_seen.delete();
    collect_drops = 1'b1;
    bist_expected = 1'b1;
    fork
      reg_write(A_COMMAND, CMD_BIST);
      begin
        @(negedge clk_core);
        while (test_bist_done !== 1'b0) @(negedge clk_core);
        fall_edge = edge_count;
        #0.2;
        foreach (after_fall[n]) marks.push_back(fall_edge + after_fall[n]);
        foreach (before_rise[n]) marks.push_back(fall_edge + exit_length - before_rise[n]);
        if (!plan_boundaries(marks, levels)) fail("no level steps place the boundaries of the run");
      end
    join
    bist_started();

    // Clear IRQ_ST.DROP after the records of the earlier dwells, so that only the last one can set it
    if (before_rise.size() > 0 && marks.size() > 1) begin
      wait_edges_until(marks[marks.size() - 2] + RECORD_WINDOW);
      reg_write(A_IRQ_ST, 32'h2);
      scenario(edge_count < marks[marks.size() - 1], "IRQ_ST.DROP cleared before the last boundary");
    end

    while (model.bist_busy) @(negedge clk_core);
    rise_edge = bist_end_edge;
    if (measured && exit_length == 0) begin
      exit_length = rise_edge - fall_edge;
      note($sformatf("memory test with BISTCFG 0: %0d cycles from the fall of test_bist_done to its rise", exit_length));
    end else if (measured && rise_edge - fall_edge != exit_length) begin
      fail($sformatf("memory test took %0d cycles from the fall of test_bist_done, the first one %0d",
                     rise_edge - fall_edge, exit_length));
    end

    // check that every boundary fell where it was planned
    scenario(model.bist_drops == marks.size(), $sformatf("%0d dwells ended in the run", marks.size()));
    foreach (marks[n]) begin
      rec = model.records[model.records.size() - marks.size() + n];
      scenario(rec.close_edge == marks[n], $sformatf("boundary at edge %0d (model %0d)", marks[n], rec.close_edge));
    end
  endtask

  // Find the record of the last dwell in exactly one place: the write bank
  // with its signature in slot 0, or DROPS with a DROP event and IRQ_ST.DROP
  task automatic exit_check(int interior, whb_record tail, longint rise_edge, output string outcome);
    int count_registers[4] = '{A_STATUS, A_WRCOUNT, A_DROPS, A_IRQ_ST};
    int restore_registers[3] = '{A_DROPS, A_IRQ_ST, A_COMMAND};
    bit [31:0] restore_values[3] = '{32'd0, 32'h1F, CMD_CLEAR_LOST};
    bit [31:0] counts[4], slot_data, data, expected;
    bit [9:0] write_count;
    bit [23:0] drops;
    bit written, counted;
    int events, offset;
    bit [63:0] event_data;
    bit [15:0] signature;
    wait_edges_until(rise_edge + EXIT_CHECK_DELAY);
    collect_drops = 1'b0;
    foreach (count_registers[n]) reg_read(count_registers[n], counts[n]);
    write_count = counts[1][9:0];
    drops = counts[2][23:0];
    outcome = "";

    if (tail == null) begin
      if (write_count != 0 || drops != interior)
        fail($sformatf("WRCOUNT %0d and DROPS %0d after a run in which %0d dwells ended", write_count, drops, interior));
    end else begin
      offset = int'(rise_edge - tail.close_edge);
      written = write_count == 1;
      counted = drops == interior + 1;
      if (write_count > 1) fail($sformatf("WRCOUNT %0d after the run", write_count));
      if (!counted && drops != interior)
        fail($sformatf("DROPS %0d after a run in which %0d dwells ended", drops, interior + 1));
      outcome = written ? (counted ? "in both places" : "written") : (counted ? "dropped" : "lost");
      model.settle_bist_tail(written);

      // compare the DROP events, IRQ_ST.DROP and signature slot 0 with the outcome
      events = 0;
      foreach (drop_seen[n])
        if (drop_seen[n][39:0] == tail.start_time[39:0]) begin
          events++;
          event_data = drop_seen[n];
        end
      signature = tail.signature();
      reg_read(A_SIGS, slot_data);
      if (written && counted)
        fail($sformatf("record of the dwell that closed %0d cycles before test_bist_done rose is in the write bank and in DROPS (%0d)",
                       offset, drops));
      else if (!written && !counted)
        fail($sformatf("record of the dwell that closed %0d cycles before test_bist_done rose is lost: WRCOUNT 0, DROPS %0d, %0d DROP events, signature slot 0 %h",
                       offset, drops, events, slot_data[15:0]));
      else if (counted) begin
        if (events != 1) fail($sformatf("%0d DROP events for the dropped record of the dwell from %0d", events, tail.start_time));
        else if (event_data[59:40] != 20'(interior + 1))
          fail($sformatf("DROP event %h gives DROPS %0d, expected %0d", event_data, event_data[59:40], interior + 1));
        if (!counts[3][IRQ_DROP]) fail("IRQ_ST.DROP clear after the last record was dropped");
        if (slot_data[15:0] == signature) fail($sformatf("signature %h of the dropped record in slot 0", signature));
      end else begin
        if (events != 0) fail($sformatf("%0d DROP events for the written record of the dwell from %0d", events, tail.start_time));
        if (counts[3][IRQ_DROP]) fail("IRQ_ST.DROP set although the last record was written");
        if (slot_data[15:0] != signature)
          fail($sformatf("signature slot 0 holds %h, expected %h from the written record", slot_data[15:0], signature));
      end

      // hand the written record over and read it back
      if (written) begin
        reg_write(A_COMMAND, CMD_FLUSH);
        for (int w = 0; w < 4; w++) begin
          reg_read(A_RECORDS + 4 * w, data);
          expected = tail.word(w);
          if (w < 3 ? data != expected : (data[15:0] != expected[15:0] || !frequency_close(data[31:16], tail.frequency)))
            fail($sformatf("word %0d of the written record reads %h, expected %h", w, data, expected));
        end
        reg_write(A_COMMAND, CMD_RELEASE);
      end
    end

    // restore the state for the next run
    foreach (restore_registers[n]) reg_write(restore_registers[n], restore_values[n]);
    if (level_plan.size() > 0) base_amplitude = level_plan[level_plan.size() - 1].amplitude;
    level_plan.delete();
  endtask

  // One run of the test. Dwells early in the run toggle the level, ending on
  // the low one, and a step to the high level closes the last dwell at the
  // offset (none for offset 0). The six-dwell run instead closes six dwells
  // at the end of the run, the last at the offset.
  task automatic exit_case(int offset, bit six_dwells, int low, int high, output whb_record tail,
                           output string outcome);
    int spacing[5] = '{323, 351, 327, 330, 330};
    longint after_fall[$], before_rise[$], rise_edge;
    int levels[$], level;
    level = base_amplitude;
    if (six_dwells) begin
      before_rise.push_back(offset);
      foreach (spacing[n]) before_rise.push_front(before_rise[0] + spacing[4 - n]);
      foreach (before_rise[n]) levels.push_back((n % 2) ? low : high);
    end else begin
      repeat ((level == low) ? 4 : 3) begin
        level = (level == low) ? high : low;
        after_fall.push_back(2000 + 1000 * after_fall.size());
        levels.push_back(level);
      end
      if (offset > 0) begin
        before_rise.push_back(offset);
        levels.push_back(high);
      end
    end
    exit_run(after_fall, before_rise, levels, rise_edge);
    tail = (offset > 0) ? model.records[model.records.size() - 1] : null;
    exit_check(levels.size() - ((offset > 0) ? 1 : 0), tail, rise_edge, outcome);
  endtask

  // Offsets of one outcome as ranges
  function automatic string offset_ranges(string outcomes[int], string wanted);
    string text;
    int first, lowest, highest;
    text = "";
    first = -1;
    void'(outcomes.first(lowest));
    void'(outcomes.last(highest));
    for (int k = lowest; k <= highest + 1; k++) begin
      if (outcomes.exists(k) && outcomes[k] == wanted) begin
        if (first < 0) first = k;
      end else if (first >= 0) begin
        text = {text, (text == "") ? "" : ", ", (first == k - 1) ? $sformatf("%0d", first) : $sformatf("%0d-%0d", first, k - 1)};
        first = -1;
      end
    end
    return (text == "") ? "none" : text;
  endfunction

  // bist_exit: where the record of a dwell that closes just before the end
  // of a memory test goes. An offset counts the edges from the one that
  // registers the boundary symbol to the one at which test_bist_done rises.
  // The default sweeps the offset from +first_offset to +last_offset.
  // +input=six_dwells closes five dwells late in the run and a sixth at
  // offset 48, whose record completes in the last cycle of the run, while
  // the signatures of the five would fill the search unit's FIFO.
  task automatic test_bist_exit();
    int setup_registers[4] = '{A_DETCFG, A_BISTCFG, A_DROPS, A_CTRL};
    bit [31:0] setup_values[4] = '{32'd7, 32'd0, 32'd0, 32'h1};
    string input_name, outcome;
    string outcomes[int];
    int offsets[$];
    int first_offset, last_offset, low, high;
    bit six_dwells;
    bit [31:0] data;
    whb_record tail;
    if (!$value$plusargs("input=%s", input_name)) input_name = "sweep";
    if (!$value$plusargs("first_offset=%d", first_offset)) first_offset = 1;
    if (!$value$plusargs("last_offset=%d", last_offset)) last_offset = 60;
    if (input_name != "sweep" && input_name != "six_dwells") begin
      fail($sformatf("unknown input %s", input_name));
      return;
    end
    six_dwells = input_name == "six_dwells";
    low = six_dwells ? 30 : 40;
    high = six_dwells ? 100 : 110;

    bring_up();
    foreach (setup_registers[n]) config_write(setup_registers[n], setup_values[n]);
    base_amplitude = low;
    paced = 1'b1;
    fork
      pace_stream();
    join_none
    core_cycles(1000);

    // Test_bist_done is low after the reset, so the second run measures the length
    offsets = '{0, 0};
    if (six_dwells) offsets.push_back(48);
    else for (int k = first_offset; k <= last_offset; k++) offsets.push_back(k);
    foreach (offsets[n]) begin
      if (n < 2) note((n == 0) ? "first run, from test_bist_done low after the reset" : "second run, which measures the run length");
      exit_case(offsets[n], six_dwells && n == 2, low, high, tail, outcome);
      if (n >= 2) begin
        outcomes[offsets[n]] = outcome;
        note($sformatf("offset %0d: boundary symbol at edge %0d, test_bist_done rose at edge %0d, record %s",
                       offsets[n], tail.close_edge, bist_end_edge, outcome));
      end
    end

    // Sum up the sweep
    if (!six_dwells)
      note($sformatf("offsets %0d to %0d: dropped %s; written %s; lost %s; in both places %s", first_offset, last_offset,
                     offset_ranges(outcomes, "dropped"), offset_ranges(outcomes, "written"),
                     offset_ranges(outcomes, "lost"), offset_ranges(outcomes, "in both places")));

    // Search the whole history, where only a written last record may leave a signature, in slot 0
    if (six_dwells) begin
      bit [15:0] run_signatures[$];
      for (int n = 6; n > 0; n--) run_signatures.push_back(model.records[model.records.size() - n].signature());
      for (int slot = 0; slot < HISTORY_SLOTS; slot++) begin
        reg_read(A_SIGS + 4 * slot, data);
        foreach (run_signatures[n])
          if (data[15:0] == run_signatures[n] && !(slot == 0 && outcome == "written" && data[15:0] == tail.signature()))
            fail($sformatf("signature slot %0d holds %h from a dwell of the run", slot, data[15:0]));
      end
    end
    paced = 1'b0;
  endtask

  // Watchdog
  initial begin
    real limit_us;
    string name;
    if (!$value$plusargs("test=%s", name)) name = "random";
    case (name)
      "search": limit_us = 9000.0;
      "records", "events": limit_us = 5000.0;
      "workload", "steady": limit_us = 4000.0;
      "bist_exit": begin
        string input_name;
        int first_offset, last_offset;
        if (!$value$plusargs("first_offset=%d", first_offset)) first_offset = 1;
        if (!$value$plusargs("last_offset=%d", last_offset)) last_offset = 60;
        if ($value$plusargs("input=%s", input_name) && input_name == "six_dwells") limit_us = 1500.0;
        else limit_us = 1000.0 + 400.0 * (last_offset - first_offset + 1);
      end
      default: limit_us = 3000.0;
    endcase
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH FAIL: watchdog after %0.0f us", limit_us);
    verdict("watchdog");
    $fatal(1, "watchdog");
  end

  initial begin
    errors = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("case=%s", case_name));
    void'($urandom(seed));
    model = new();
    $display("[%s] seed %0d, clk_core period %0.3f ns", test_name, seed, core_period);

    // Judge the event bus from the second edge after reset
    fork
      begin
        wait (edge_count >= 3);
        checking = 1'b1;
      end
    join_none

    case (test_name)
      "workload": begin
        string kind;
        if (!$value$plusargs("stimulus=%s", kind)) kind = "virus";
        case (kind)
          "virus": test_workload(STIMULUS_VIRUS, 1'b1);
          "release20": test_workload(STIMULUS_RELEASE20, 1'b1);
          "random": test_workload(STIMULUS_RANDOM, 1'b1);
          default: begin
            $display("BENCH FAIL: unknown stimulus %s", kind);
            $fatal(1, "unknown stimulus");
          end
        endcase
      end
      "steady": test_workload(STIMULUS_RELEASE20, 1'b0);
      "acquire": test_acquire();
      "records": test_records();
      "search": test_search();
      "apb": test_apb();
      "bist": test_bist();
      "resets": test_resets();
      "events": test_events();
      "random": test_random();
      "bist_exit": test_bist_exit();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $fatal(1, "unknown test");
      end
    endcase
    finish();
  end

endmodule
