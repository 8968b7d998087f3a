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

  // Every quantized bit of every tap changes in every cycle
  task automatic put_virus(int count, bit loud);
    repeat (count) begin
      virus_phase = ~virus_phase;
      if (loud) put(virus_phase ? 8'h7F : 8'h80, virus_phase ? 8'h7F : 8'h80);
      else put(virus_phase ? 8'h1F : 8'hE0, virus_phase ? 8'h1F : 8'hE0);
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
  longint first_dwell_time, last_dwell_time;
  int detect_seen = 0;
  int queued_seen = 0;
  int optional_seen = 0;
  int optional_skipped = 0;
  int search_events = 0;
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
    while (model.queued_events.size() > 0) begin
      if (model.queued_events[0].data == data) begin
        if (model.queued_events[0].optional) optional_seen++;
        void'(model.queued_events.pop_front());
        queued_seen++;
        if (data[63:60] == EV_OVERFLOW) overflow_events++;
        if (data[63:60] == EV_DWELL) begin
          if (dwell_events_seen == 0) begin
            first_dwell_edge = edge_index;
            first_dwell_time = data[39:0];
          end
          last_dwell_edge = edge_index;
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
        model.bist_end();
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
  // APB
  // ---------------------------------------------------------------------

  bit apb_lock = 1'b0;
  bit read_unknown = 1'b0;
  realtime apb_free_time = -1.0;
  int core_reset_state = 0;   // 0 running, 1 in reset, 2 either
  int apb_transfers = 0;
  int min_waits = 1000;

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
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", errors);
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

  // workload: power virus at the full symbol rate with logging, readout and a search
  task automatic test_workload();
    bit [31:0] data;
    bit traffic_done;
    real throughput;
    bring_up();
    load_reference(1'b1);
    config_write(A_IRQ_EN, 32'h1F);
    config_write(A_CTRL, 32'h3);
    traffic_done = 1'b0;
    fork
      begin
        for (int d = 0; d < 120; d++) put_virus(MIN_DWELL, d % 2);
        traffic_done = 1'b1;
      end
      begin
        for (int round = 0; round < 3; round++) begin
          wait_dwells(16 + 30 * round);
          window_command(CMD_FLUSH);
          note($sformatf("bank handed over with %0d records", model.view.read_count));
          reg_read(A_STATUS, data);
          reg_read(A_RDCOUNT, data);
          reg_read(A_IRQ_ST, data);
          read_records(0, model.view.read_count);
          window_command(CMD_RELEASE);
          reg_write(A_IRQ_ST, 32'h1);
          reg_read(A_WRCOUNT, data);
          if (round == 0) begin
            window_command(CMD_SEARCH);
            note($sformatf("search started over %0d signatures", model.latched_count));
            read_window_sample(A_SIGS, 4);
          end
        end
      end
    join
    drain_stream();
    scenario(search_events == 1, "one search result during the workload");
    scenario(dwell_events_seen >= 100, "a hundred dwells");
    throughput = real'(last_dwell_time - first_dwell_time) /
                 (real'(last_dwell_edge - first_dwell_edge) * core_period) * 1000.0;
    $display("FIGURE throughput_msps %0.3f", throughput);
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

    note("resets in every cycle of a transfer");
    for (int side = 0; side < 2; side++)
      for (int write = 0; write < 2; write++)
        for (int cycle = 0; cycle < 10; cycle++) begin
          cut_case(side == 0, write, cycle);
          if (side == 0 && cycle == 9) reconfigure();
        end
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


  // Watchdog
  initial begin
    real limit_us;
    string name;
    if (!$value$plusargs("test=%s", name)) name = "random";
    case (name)
      "search": limit_us = 9000.0;
      "records", "events": limit_us = 5000.0;
      default: limit_us = 3000.0;
    endcase
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH FAIL: watchdog after %0.0f us", limit_us);
    $fatal(1, "watchdog");
  end

  initial begin
    errors = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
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
      "workload": test_workload();
      "acquire": test_acquire();
      "records": test_records();
      "search": test_search();
      "apb": test_apb();
      "bist": test_bist();
      "resets": test_resets();
      "events": test_events();
      "random": test_random();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $fatal(1, "unknown test");
      end
    endcase
    finish();
  end

endmodule
