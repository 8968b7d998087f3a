// Windhover-BHA reference model

package whb_model_pkg;

  localparam int HEADER_SYMBOLS = 270;
  localparam int SEGMENTS = 10;
  localparam int SEGMENT_SYMBOLS = 27;
  localparam int MIN_DWELL = 320;
  localparam int FOLLOW_SYMBOLS = 192;
  localparam int BANK_RECORDS = 512;
  localparam int HISTORY_SLOTS = 512;
  localparam int QUEUE_DEPTH = 8;
  localparam int DETECT_LATENCY = 11;

  // The contract bounds the correlator summary at 200 cycles after the
  // boundary. The extra margin covers the detector and logger stages, and a
  // bank command is only issued outside this window.
  localparam int RECORD_WINDOW = 260;

  localparam bit [31:0] ID_VALUE = 32'h5748_0011;

  // Register addresses
  localparam int A_ID      = 'h0000;
  localparam int A_CTRL    = 'h0004;
  localparam int A_COMMAND = 'h0008;
  localparam int A_STATUS  = 'h000C;
  localparam int A_IRQ_ST  = 'h0010;
  localparam int A_IRQ_EN  = 'h0014;
  localparam int A_THRESH  = 'h0018;
  localparam int A_DETCFG  = 'h001C;
  localparam int A_SRCHCFG = 'h0020;
  localparam int A_RESULT  = 'h0024;
  localparam int A_RDCOUNT = 'h0028;
  localparam int A_WRCOUNT = 'h002C;
  localparam int A_DROPS   = 'h0030;
  localparam int A_EVTLOST = 'h0034;
  localparam int A_BISTCFG = 'h0038;
  localparam int A_BISTST  = 'h003C;
  localparam int A_REF     = 'h0100;
  localparam int A_RECORDS = 'h4000;
  localparam int A_SIGS    = 'h8000;
  localparam int A_SCHED   = 'h8800;

  localparam bit [31:0] CMD_SEARCH = 32'h01;
  localparam bit [31:0] CMD_FLUSH = 32'h02;
  localparam bit [31:0] CMD_RELEASE = 32'h04;
  localparam bit [31:0] CMD_BIST = 32'h08;
  localparam bit [31:0] CMD_CLEAR_LOST = 32'h10;

  localparam int IRQ_BANK_READY = 0;
  localparam int IRQ_DROP = 1;
  localparam int IRQ_SEARCH_DONE = 2;
  localparam int IRQ_BIST_DONE = 3;
  localparam int IRQ_OVERFLOW = 4;

  localparam bit [3:0] EV_DWELL = 4'd1;
  localparam bit [3:0] EV_DETECT = 4'd2;
  localparam bit [3:0] EV_DROP = 4'd3;
  localparam bit [3:0] EV_PERIOD = 4'd4;
  localparam bit [3:0] EV_NO_PERIOD = 4'd5;
  localparam bit [3:0] EV_OVERFLOW = 4'd6;

  typedef struct {
    longint edge_index;
    bit [63:0] data;
  } detect_t;

  typedef struct {
    bit [63:0] data;
    bit optional;
    longint due;
  } queued_t;

  typedef struct {
    bit [31:0] value;
    bit [31:0] mask;
  } expect_t;

  // Visible state that a read can see while a record is in flight
  typedef struct {
    bit read_held;
    bit read_bank;
    bit flush_pending;
    bit [4:0] irq_status;
    int read_count;
    int write_count;
    int drops;
  } bank_view_t;

  // 12-bit floating format
  function automatic bit [11:0] to_float(longint unsigned value);
    int exponent;
    if (value >= 64'd8388608) return 12'hFFF;
    exponent = 0;
    while ((value >> exponent) >= 256) exponent++;
    return {exponent[3:0], value[exponent +: 8]};
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint top;
    top = (64'd1 << bits) - 1;
    return (value > top) ? top : value;
  endfunction

  // Exact frequency of a peak, in units of pi/32768
  function automatic int exact_frequency(int real_part[SEGMENTS], int imag_part[SEGMENTS]);
    longint w_real, w_imag;
    real angle, scaled;
    int result;
    w_real = 0;
    w_imag = 0;
    for (int k = 1; k < SEGMENTS; k++) begin
      w_real += longint'(real_part[k]) * real_part[k-1] + longint'(imag_part[k]) * imag_part[k-1];
      w_imag += longint'(imag_part[k]) * real_part[k-1] - longint'(real_part[k]) * imag_part[k-1];
    end
    if (w_real == 0 && w_imag == 0) return 0;
    angle = $atan2(real'(w_imag), real'(w_real));
    scaled = angle * 32768.0 / 3.14159265358979323846;
    result = (scaled >= 0.0) ? int'($floor(scaled + 0.5)) : -int'($floor(-scaled + 0.5));
    return result;
  endfunction

  function automatic bit frequency_close(bit [15:0] seen, int expected);
    int difference;
    difference = (int'(seen) - expected) & 16'hFFFF;
    if (difference >= 32768) difference -= 65536;
    return (difference >= -4 && difference <= 4);
  endfunction

  // One closed dwell
  class whb_record;
    longint start_time;
    longint length;
    bit [11:0] power;
    longint metric;
    longint peak_time;
    int frequency;
    bit header_seen;
    longint close_edge;

    function bit [31:0] word(int index);
      bit [11:0] metric_float;
      bit [23:0] peak_index;
      metric_float = to_float(metric);
      peak_index = (metric == 0) ? 24'd0 : 24'(saturate(peak_time - start_time, 24));
      case (index)
        0: return start_time[31:0];
        1: return {24'(length), start_time[39:32]};
        2: return {metric_float[7:0], peak_index};
        default: return {16'(frequency), power, metric_float[11:8]};
      endcase
    endfunction

    function bit [15:0] signature();
      bit [11:0] length_float;
      length_float = to_float(length);
      return {header_seen, power[11:5], length_float[11:4]};
    endfunction
  endclass

  // Power averages and dwell boundaries
  class whb_detector;
    longint short_avg;
    longint long_avg;
    bit running;
    bit opening;
    longint dwell_start;
    longint dwell_length;
    longint position;
    int shift;

    // outputs of the last step
    bit opened;
    bit closed;
    longint closed_start;
    longint closed_length;
    bit [11:0] closed_power;
    bit [11:0] event_power;

    function new();
      reset();
    endfunction

    function void reset();
      short_avg = 0;
      long_avg = 0;
      running = 0;
      opening = 0;
      dwell_start = 0;
      dwell_length = 0;
      position = 0;
      shift = 2;
    endfunction

    function void start();
      short_avg = 0;
      long_avg = 0;
      running = 1;
      opening = 1;
    endfunction

    function void stop();
      running = 0;
      opening = 0;
    endfunction

    function void step(int i_value, int q_value, longint timestamp);
      longint power_value, old_long, scaled_short, margin;
      int k;
      opened = 0;
      closed = 0;
      if (!running) return;
      power_value = i_value * i_value + q_value * q_value;
      old_long = long_avg;
      short_avg = short_avg + ((16 * power_value - short_avg) >>> 4);
      long_avg = long_avg + ((256 * power_value - long_avg) >>> 8);
      scaled_short = 16 * short_avg;
      k = (shift == 0) ? 1 : shift;
      margin = long_avg >> k;
      if (opening) begin
        opening = 0;
        opened = 1;
        dwell_start = timestamp;
        dwell_length = 0;
        position = 0;
      end else if (dwell_length >= MIN_DWELL &&
                   (scaled_short > long_avg + margin || scaled_short < long_avg - margin)) begin
        opened = 1;
        closed = 1;
        closed_start = dwell_start;
        closed_length = saturate(dwell_length, 24);
        closed_power = to_float(old_long >> 8);
        event_power = to_float(short_avg >> 4);
        dwell_start = timestamp;
        dwell_length = 0;
        position = 0;
      end
      if (position < FOLLOW_SYMBOLS) long_avg = scaled_short;
      position++;
      if (dwell_length < 64'hFF_FFFF) dwell_length++;
    endfunction
  endclass

  // Delay line, metric, detection and dwell peak
  class whb_correlator;
    int line_i[HEADER_SYMBOLS];
    int line_q[HEADER_SYMBOLS];
    int oldest;
    int ref_i[HEADER_SYMBOLS];
    int ref_q[HEADER_SYMBOLS];
    int fill;
    bit enabled;
    longint threshold;
    bit detect_any;
    longint detect_time;
    longint detect_metric;

    longint metric;
    bit eligible;
    int z_real[SEGMENTS];
    int z_imag[SEGMENTS];

    bit peak_any;
    longint peak_metric;
    longint peak_time;
    int peak_real[SEGMENTS];
    int peak_imag[SEGMENTS];
    bit peak_seen;

    function new();
      reset();
    endfunction

    function void reset();
      for (int n = 0; n < HEADER_SYMBOLS; n++) begin
        line_i[n] = 0;
        line_q[n] = 0;
        ref_i[n] = 1;
        ref_q[n] = 1;
      end
      oldest = 0;
      fill = 0;
      enabled = 0;
      threshold = 'h10000;
      detect_any = 0;
      detect_time = 0;
      detect_metric = 0;
      metric = 0;
      eligible = 0;
      clear_peak();
    endfunction

    function void clear_peak();
      peak_any = 0;
      peak_metric = 0;
      peak_time = 0;
      peak_seen = 0;
      for (int k = 0; k < SEGMENTS; k++) begin
        peak_real[k] = 0;
        peak_imag[k] = 0;
      end
    endfunction

    function void set_reference(int word_index, bit [31:0] value);
      int bit_index;
      for (int b = 0; b < 32; b++) begin
        bit_index = 32 * word_index + b;
        if (bit_index < 2 * HEADER_SYMBOLS) begin
          if (bit_index % 2 == 0) ref_i[bit_index / 2] = value[b] ? -1 : 1;
          else ref_q[bit_index / 2] = value[b] ? -1 : 1;
        end
      end
      fill = 0;
    endfunction

    function void set_enable(bit value);
      if (value && !enabled) fill = 0;
      enabled = value;
    endfunction

    // Enter one symbol; returns 1 when a DETECT event is due
    function bit step(int i_value, int q_value, longint timestamp);
      int position, acc_real, acc_imag, xi, xq;
      line_i[oldest] = i_value >>> 5;
      line_q[oldest] = q_value >>> 5;
      oldest = (oldest == HEADER_SYMBOLS - 1) ? 0 : oldest + 1;
      if (fill < HEADER_SYMBOLS) fill++;
      eligible = enabled && fill >= HEADER_SYMBOLS;
      metric = 0;
      if (!eligible) return 0;

      // Compute segment sums
      position = oldest;
      for (int k = 0; k < SEGMENTS; k++) begin
        acc_real = 0;
        acc_imag = 0;
        for (int n = SEGMENT_SYMBOLS * k; n < SEGMENT_SYMBOLS * (k + 1); n++) begin
          xi = line_i[position];
          xq = line_q[position];
          acc_real += xi * ref_i[n] + xq * ref_q[n];
          acc_imag += xq * ref_i[n] - xi * ref_q[n];
          position = (position == HEADER_SYMBOLS - 1) ? 0 : position + 1;
        end
        z_real[k] = acc_real;
        z_imag[k] = acc_imag;
        metric += longint'(acc_real) * acc_real + longint'(acc_imag) * acc_imag;
      end

      // Track the dwell peak
      if (metric > peak_metric) begin
        peak_any = 1;
        peak_metric = metric;
        peak_time = timestamp;
        for (int k = 0; k < SEGMENTS; k++) begin
          peak_real[k] = z_real[k];
          peak_imag[k] = z_imag[k];
        end
      end

      // Decide detection
      if (metric > threshold &&
          (!detect_any || timestamp - detect_time >= HEADER_SYMBOLS || metric > detect_metric)) begin
        detect_any = 1;
        detect_time = timestamp;
        detect_metric = metric;
        peak_seen = 1;
        return 1;
      end
      return 0;
    endfunction
  endclass

  // Whole block
  class whb_model;
    whb_detector detector;
    whb_correlator correlator;

    // configuration
    bit [31:0] ctrl;
    bit [31:0] irq_enable;
    bit [31:0] threshold;
    bit [31:0] detcfg;
    bit [31:0] srchcfg;
    bit [31:0] bistcfg;
    bit [31:0] ref_words[17];

    longint timestamp;
    longint symbols_seen;

    // events
    detect_t detect_queue[$];
    queued_t queued_events[$];
    longint detect_edges[$];
    int queue_fill;
    int lost_since_overflow;
    bit overflow_pending;
    int evtlost;
    longint detect_count;
    longint detect_log[$];
    longint dwell_count;

    // records
    bit [31:0] bank_mem[2][BANK_RECORDS*4];
    bit bank_known[2][BANK_RECORDS*4];
    bank_view_t view;
    bank_view_t view_before;
    longint view_before_until;
    bit read_bank_known;
    bit initial_bank_known;
    bit initial_bank;
    bit learn_is_initial;
    bit drop_irq_optional;
    whb_record last_record;
    whb_record records[$];
    longint last_close_edge;
    longint drop_events;

    // signature history and search
    bit [15:0] history_mem[HISTORY_SLOTS];
    bit history_known[HISTORY_SLOTS];
    bit [15:0] schedule_mem[HISTORY_SLOTS];
    bit schedule_known[HISTORY_SLOTS];
    int write_slot;
    bit write_slot_known;
    int history_count;
    bit search_busy;
    bit schedule_valid;
    bit [31:0] result;
    bit result_known;
    bit [15:0] latched[HISTORY_SLOTS];
    int latched_count;
    int latched_slot;
    bit [15:0] pending_sigs[$];
    bit [15:0] since_bist_sigs[$];
    int last_period;
    int last_pairs;
    int last_mismatches;

    // memory test
    bit bist_busy;
    bit bist_done;
    bit bist_fail;
    bit contents_lost;
    int bist_drops;

    // The last dwell of a run may close so near its end that its record
    // completes after the memories are handed back, and is then written like
    // any other. Reads accept both outcomes until settle_bist_tail, which must
    // come before the next record or bank command.
    bit last_in_bist;
    bit last_bist_counted;
    bit bist_tail_open;
    bit bist_tail_counted;
    whb_record bist_tail_record;

    function new();
      detector = new();
      correlator = new();
      symbols_seen = 0;
      detect_count = 0;
      dwell_count = 0;
      drop_events = 0;
      bist_drops = 0;
      last_period = 0;
      last_pairs = 0;
      last_mismatches = 0;
      latched_count = 0;
      latched_slot = 0;
      initial_bank = 0;
      view.read_bank = 0;
      for (int b = 0; b < 2; b++)
        for (int a = 0; a < BANK_RECORDS * 4; a++) bank_known[b][a] = 0;
      for (int s = 0; s < HISTORY_SLOTS; s++) begin
        history_known[s] = 0;
        schedule_known[s] = 0;
      end
      core_reset(0);
    endfunction

    // Core reset: memories keep their contents
    function void core_reset(bit keep_bank_order);
      detector.reset();
      correlator.reset();
      ctrl = 0;
      irq_enable = 0;
      threshold = 'h10000;
      detcfg = 2;
      srchcfg = 32'h0010_0000;
      bistcfg = 1;
      for (int w = 0; w < 17; w++) ref_words[w] = 0;
      for (int w = 0; w < 17; w++) correlator.set_reference(w, 0);
      correlator.fill = 0;
      timestamp = 0;
      detect_queue.delete();
      queued_events.delete();
      detect_edges.delete();
      queue_fill = 0;
      lost_since_overflow = 0;
      overflow_pending = 0;
      evtlost = 0;
      view.read_held = 0;
      view.flush_pending = 0;
      view.irq_status = 0;
      view.read_count = 0;
      view.write_count = 0;
      view.drops = 0;
      if (!keep_bank_order) initial_bank_known = 0;
      read_bank_known = initial_bank_known;
      view.read_bank = initial_bank;
      learn_is_initial = 1;
      drop_irq_optional = 0;
      view_before = view;
      view_before_until = -1;
      last_close_edge = -1000000;
      write_slot = 0;
      write_slot_known = 1;
      history_count = 0;
      search_busy = 0;
      schedule_valid = 0;
      result = 0;
      result_known = 1;
      pending_sigs.delete();
      bist_busy = 0;
      bist_done = 0;
      bist_fail = 0;
      contents_lost = 0;
      last_in_bist = 0;
      bist_tail_open = 0;
    endfunction

    // Called once for every clk_core edge, before the symbol of that edge
    function void tick(longint edge_index);
      bit bus_taken;
      bus_taken = (detect_edges.size() > 0 && detect_edges[0] == edge_index);
      if (bus_taken) void'(detect_edges.pop_front());
      if (!bus_taken && queue_fill > 0) queue_fill--;
      if (overflow_pending && queue_fill < QUEUE_DEPTH) begin
        queue_fill++;
        overflow_pending = 0;
        queued_events.push_back('{{EV_OVERFLOW, 44'd0, 16'(lost_since_overflow)}, 0, edge_index});
        lost_since_overflow = 0;
      end
    endfunction

    function void enqueue(bit [63:0] data, longint edge_index);
      if (queue_fill >= QUEUE_DEPTH) begin
        if (evtlost < 65535) evtlost++;
        if (lost_since_overflow < 65535) lost_since_overflow++;
        overflow_pending = 1;
        view.irq_status[IRQ_OVERFLOW] = 1;
        return;
      end
      queue_fill++;
      queued_events.push_back('{data, 0, edge_index});
    endfunction

    // Valid symbol registered at the given edge
    function void symbol(int i_value, int q_value, longint edge_index);
      bit detected;
      whb_record rec;
      symbols_seen++;
      detector.step(i_value, q_value, timestamp);
      if (detector.opened && detector.closed) begin
        rec = new();
        rec.start_time = detector.closed_start;
        rec.length = detector.closed_length;
        rec.power = detector.closed_power;
        rec.metric = correlator.peak_any ? correlator.peak_metric : 0;
        rec.peak_time = correlator.peak_any ? correlator.peak_time : 0;
        rec.frequency = correlator.peak_any ?
                        exact_frequency(correlator.peak_real, correlator.peak_imag) : 0;
        rec.header_seen = correlator.peak_seen;
        rec.close_edge = edge_index;
        dwell_count++;
        enqueue({EV_DWELL, 8'd0, detector.event_power, timestamp[39:0]}, edge_index);
        log_record(rec, edge_index);
      end
      if (detector.opened) correlator.clear_peak();
      detected = correlator.step(i_value, q_value, timestamp);
      if (detected) begin
        detect_count++;
        detect_log.push_back(timestamp);
        if (detect_log.size() > 4096) void'(detect_log.pop_front());
        detect_queue.push_back('{edge_index + DETECT_LATENCY,
                                 {EV_DETECT, 20'(correlator.metric), timestamp[39:0]}});
        detect_edges.push_back(edge_index + DETECT_LATENCY);
      end
      timestamp = (timestamp + 1) & 64'hFF_FFFF_FFFF;
    endfunction

    // Record, signature and bank handling of one closed dwell
    function void log_record(whb_record rec, longint edge_index);
      int base;
      bit write_bank;
      if (edge_index > view_before_until) view_before = view;
      view_before_until = edge_index + RECORD_WINDOW;
      last_close_edge = edge_index;
      last_record = rec;
      last_in_bist = bist_busy;
      records.push_back(rec);
      if (records.size() > 2048) void'(records.pop_front());

      if (bist_busy) begin
        bist_drops++;
        last_bist_counted = view.drops < 24'hFF_FFFF;
        if (last_bist_counted) view.drops++;
        queued_events.push_back('{{EV_DROP, 20'(view.drops), rec.start_time[39:0]}, 1, edge_index});
        return;
      end

      // Signature into the history
      add_signature(rec.signature());

      // Record into the write bank
      if (view.write_count >= BANK_RECORDS && view.read_held) begin
        if (view.drops < 24'hFF_FFFF) view.drops++;
        view.irq_status[IRQ_DROP] = 1;
        drop_events++;
        enqueue({EV_DROP, 20'(view.drops), rec.start_time[39:0]}, edge_index);
      end else begin
        write_bank = !view.read_bank;
        base = 4 * view.write_count;
        for (int w = 0; w < 4; w++) begin
          bank_mem[write_bank][base + w] = rec.word(w);
          bank_known[write_bank][base + w] = 1;
        end
        view.write_count++;
      end
      try_swap();
    endfunction

    function void try_swap();
      if (!view.read_held &&
          (view.write_count >= BANK_RECORDS || (view.flush_pending && view.write_count > 0))) begin
        view.read_bank = !view.read_bank;
        view.read_count = view.write_count;
        view.write_count = 0;
        view.read_held = 1;
        view.flush_pending = 0;
        view.irq_status[IRQ_BANK_READY] = 1;
        learn_is_initial = 0;
      end
    endfunction

    // READ_BANK after a reset or a memory test is learned from STATUS
    function void learn_read_bank(bit value);
      bit [31:0] word_value;
      bit word_known;
      if (read_bank_known) return;

      // Relabel the banks, so that their contents follow the learned numbering
      if (value != view.read_bank) begin
        for (int a = 0; a < BANK_RECORDS * 4; a++) begin
          word_value = bank_mem[0][a];
          word_known = bank_known[0][a];
          bank_mem[0][a] = bank_mem[1][a];
          bank_known[0][a] = bank_known[1][a];
          bank_mem[1][a] = word_value;
          bank_known[1][a] = word_known;
        end
        view_before.read_bank = !view_before.read_bank;
      end
      view.read_bank = value;
      read_bank_known = 1;
      if (learn_is_initial) begin
        initial_bank = value;
        initial_bank_known = 1;
      end
    endfunction

    // Signature window read, with the writes that may land during a search
    function bit signature_read_ok(int slot, bit [31:0] data);
      if (data[31:16] != 0) return 0;
      if (!write_slot_known) begin
        if (data[15:0] == 16'hFFFF) return 1;
        foreach (since_bist_sigs[n]) if (since_bist_sigs[n] == data[15:0]) return 1;
        return 0;
      end
      foreach (pending_sigs[n])
        if ((write_slot + n) % HISTORY_SLOTS == slot && pending_sigs[n] == data[15:0]) return 1;
      if (!history_known[slot]) return 1;
      return history_mem[slot] == data[15:0];
    endfunction

    function void add_signature(bit [15:0] value);
      since_bist_sigs.push_back(value);
      if (since_bist_sigs.size() > 1024) void'(since_bist_sigs.pop_front());
      if (search_busy) begin
        pending_sigs.push_back(value);
        return;
      end
      write_signature(value);
    endfunction

    function void write_signature(bit [15:0] value);
      history_mem[write_slot] = value;
      history_known[write_slot] = write_slot_known;
      write_slot = (write_slot + 1) % HISTORY_SLOTS;
      if (history_count < HISTORY_SLOTS) history_count++;
    endfunction

    // Bank commands, issued only outside a record window
    function void command(bit [31:0] value, longint edge_index);
      if (value & CMD_RELEASE) begin
        view.read_held = 0;
      end
      if (value & CMD_FLUSH) view.flush_pending = 1;
      if (value & CMD_CLEAR_LOST) contents_lost = 0;
      if ((value & (CMD_RELEASE | CMD_FLUSH)) != 0) try_swap();
      if ((value & CMD_SEARCH) && !search_busy && !bist_busy) start_search();
    endfunction

    function void start_search();
      search_busy = 1;
      latched_count = history_count;
      latched_slot = write_slot;
      for (int a = 0; a < HISTORY_SLOTS; a++)
        latched[a] = history_mem[(write_slot - 1 - a + 2 * HISTORY_SLOTS) % HISTORY_SLOTS];
      pending_sigs.delete();
    endfunction

    // Pairs and mismatches of one period with o overwritten entries
    function void score(int period, int overwritten, output int pairs, output int mismatches);
      pairs = latched_count - overwritten - period;
      if (period >= HISTORY_SLOTS || pairs < 0) pairs = 0;
      mismatches = 0;
      for (int a = 0; a < pairs; a++)
        if (latched[a] != latched[a + period]) mismatches++;
    endfunction

    function bit qualifies(int pairs, int mismatches);
      int min_pairs;
      min_pairs = (srchcfg[31:16] == 0) ? 1 : int'(srchcfg[31:16]);
      return pairs >= min_pairs && mismatches <= int'(srchcfg[15:0]);
    endfunction

    // Largest overwrite count that the writes since the start allow
    function int max_overwrite();
      int value;
      value = latched_count + pending_sigs.size() - HISTORY_SLOTS;
      return (value < 0) ? 0 : value;
    endfunction

    // Whether some overwrite count in [0, limit] leaves the period unqualified
    function bit can_fail(int period, int limit);
      int pairs, prefix[HISTORY_SLOTS + 1];
      prefix[0] = 0;
      for (int a = 0; a < HISTORY_SLOTS; a++)
        prefix[a + 1] = prefix[a] + ((a + period < latched_count && latched[a] != latched[a + period]) ? 1 : 0);
      for (int o = 0; o <= limit; o++) begin
        pairs = latched_count - o - period;
        if (period >= HISTORY_SLOTS || pairs < 0) pairs = 0;
        if (!qualifies(pairs, prefix[pairs])) return 1;
      end
      return 0;
    endfunction

    // Check a PERIOD or NO_PERIOD event and finish the search
    function string finish_search(bit [63:0] data);
      string problem;
      int period, pairs, mismatches, overwritten, expect_mismatches, expect_pairs, limit;
      problem = "";
      if (!search_busy) return "search event without a search";
      limit = max_overwrite();
      if (data[63:60] == EV_PERIOD) begin
        period = data[9:0];
        mismatches = data[31:16];
        pairs = data[47:32];
        if (data[59:48] != 0 || data[15:10] != 0) problem = "unused PERIOD bits set";
        overwritten = latched_count - period - pairs;
        if (period < 1 || period >= HISTORY_SLOTS) problem = $sformatf("period %0d out of range", period);
        else if (overwritten < 0 || overwritten > limit)
          problem = $sformatf("pairs %0d for period %0d imply %0d overwritten entries (allowed 0..%0d)",
                              pairs, period, overwritten, limit);
        else begin
          score(period, overwritten, expect_pairs, expect_mismatches);
          if (expect_mismatches != mismatches)
            problem = $sformatf("period %0d: %0d mismatches, model %0d", period, mismatches, expect_mismatches);
          else if (!qualifies(pairs, mismatches))
            problem = $sformatf("period %0d does not qualify", period);
          else
            for (int p = 1; p < period; p++)
              if (!can_fail(p, overwritten)) begin
                problem = $sformatf("period %0d qualifies and is smaller than %0d", p, period);
                break;
              end
        end
        last_period = period;
        last_pairs = pairs;
        last_mismatches = mismatches;
        result = {14'd0, 1'b1, 1'b1, 6'd0, 10'(period)};
        schedule_valid = 1;
        for (int s = 0; s < period; s++) begin
          schedule_mem[s] = latched[period - 1 - s];
          schedule_known[s] = (period - 1 - s) < latched_count;
        end
      end else begin
        if (data[59:0] != 0) problem = "NO_PERIOD with fields set";
        for (int p = 1; p < HISTORY_SLOTS; p++)
          if (!can_fail(p, limit)) begin
            problem = $sformatf("NO_PERIOD but period %0d qualifies", p);
            break;
          end
        last_period = 0;
        result = {14'd0, 1'b1, 1'b0, 16'd0};
        schedule_valid = 0;
      end
      result_known = 1;
      search_busy = 0;
      view.irq_status[IRQ_SEARCH_DONE] = 1;
      foreach (pending_sigs[n]) write_signature(pending_sigs[n]);
      pending_sigs.delete();
      return problem;
    endfunction

    // Memory test start and end, at the edges where test_bist_done moves
    function void bist_start();
      bist_busy = 1;
      bist_done = 0;
      bist_drops = 0;
      if (search_busy) begin
        search_busy = 0;
        pending_sigs.delete();
        result_known = 0;
      end
    endfunction

    function void bist_end(longint edge_index);
      bist_busy = 0;
      bist_done = 1;
      bist_fail = 0;
      contents_lost = 1;
      view.read_count = 0;
      view.write_count = 0;
      view.read_held = 0;
      view.irq_status[IRQ_BIST_DONE] = 1;
      if (bist_drops > 0 && !view.irq_status[IRQ_DROP]) drop_irq_optional = 1;
      view_before = view;
      view_before_until = -1;
      read_bank_known = 0;
      history_count = 0;
      write_slot_known = 0;
      schedule_valid = 0;
      since_bist_sigs.delete();
      bist_tail_open = last_in_bist && edge_index - last_close_edge < RECORD_WINDOW;
      if (bist_tail_open) begin
        bist_tail_record = last_record;
        bist_tail_counted = last_bist_counted;
        since_bist_sigs.push_back(last_record.signature());
      end
      for (int b = 0; b < 2; b++)
        for (int a = 0; a < BANK_RECORDS * 4; a++) begin
          bank_mem[b][a] = 32'hFFFF_FFFF;
          bank_known[b][a] = 1;
        end
      for (int s = 0; s < HISTORY_SLOTS; s++) begin
        history_mem[s] = 16'hFFFF;
        history_known[s] = 0;
        schedule_mem[s] = 16'hFFFF;
        schedule_known[s] = 1;
      end
    endfunction

    // State if the last record of the run was written after all
    function bank_view_t bist_tail_view();
      bank_view_t v;
      v = view;
      v.write_count++;
      if (bist_tail_counted) v.drops--;
      return v;
    endfunction

    // Take the outcome that the bench has read back for that record
    function void settle_bist_tail(bit written);
      int write_bank;
      bit [15:0] value;
      if (!bist_tail_open) return;
      bist_tail_open = 0;
      value = bist_tail_record.signature();
      if (!written) begin
        foreach (since_bist_sigs[n])
          if (since_bist_sigs[n] == value) begin
            since_bist_sigs.delete(n);
            break;
          end
        return;
      end
      view = bist_tail_view();
      view_before = view;
      write_bank = !view.read_bank;
      for (int w = 0; w < 4; w++) begin
        bank_mem[write_bank][4 * (view.write_count - 1) + w] = bist_tail_record.word(w);
        bank_known[write_bank][4 * (view.write_count - 1) + w] = 1;
      end
      write_signature(value);
      try_swap();
    endfunction

    // Register writes, applied once the transfer has been answered
    function void reg_write(int address, bit [31:0] data, longint edge_index);
      int word_index;
      address = address & 'hFFFC;
      case (address)
        A_CTRL: begin
          if (data[0] && !ctrl[0]) detector.start();
          if (!data[0]) detector.stop();
          correlator.set_enable(data[1]);
          ctrl = data & 32'h3;
        end
        A_COMMAND: command(data & 32'h1F, edge_index);
        A_IRQ_ST: begin
          view.irq_status &= ~data[4:0];
          view_before.irq_status &= ~data[4:0];
        end
        A_IRQ_EN: irq_enable = data & 32'h1F;
        A_THRESH: begin
          threshold = data & 32'hF_FFFF;
          correlator.threshold = threshold;
        end
        A_DETCFG: begin
          detcfg = data & 32'h7;
          detector.shift = detcfg;
        end
        A_SRCHCFG: srchcfg = data;
        A_DROPS: begin
          view.drops = 0;
          view_before.drops = 0;
          bist_tail_counted = 0;
        end
        A_BISTCFG: bistcfg = data & 32'hFFFF;
        default: begin
          if (address >= A_REF && address <= A_REF + 64) begin
            word_index = (address - A_REF) / 4;
            ref_words[word_index] = (word_index == 16) ? (data & 32'h0FFF_FFFF) : data;
            correlator.set_reference(word_index, ref_words[word_index]);
          end
        end
      endcase
    endfunction

    function bit mapped(int address);
      address = address & 'hFFFC;
      if (address <= A_BISTST) return 1;
      if (address >= A_REF && address <= A_REF + 64) return 1;
      if (address >= A_RECORDS && address < A_RECORDS + 'h2000) return 1;
      if (address >= A_SIGS && address < A_SCHED + 'h800) return 1;
      return 0;
    endfunction

    function bit is_window(int address);
      address = address & 'hFFFC;
      return (address >= A_RECORDS && address < A_RECORDS + 'h2000) ||
             (address >= A_SIGS && address < A_SCHED + 'h800);
    endfunction

    function bit [31:0] status_word(bank_view_t v);
      return {23'd0, v.flush_pending, contents_lost, bist_fail, bist_done, bist_busy,
              v.read_bank, v.read_held, schedule_valid, search_busy};
    endfunction

    // Expected read data: candidates with a compare mask
    function void expect_read(int address, longint edge_index, ref expect_t cands[$]);
      bank_view_t v, views[$];
      bit [31:0] mask, value;
      int word_index, slot, base;
      address = address & 'hFFFC;
      cands.delete();
      views.push_back(view);
      if (edge_index <= view_before_until) views.push_back(view_before);
      if (bist_tail_open) views.push_back(bist_tail_view());
      foreach (views[pass]) begin
        v = views[pass];
        mask = 32'hFFFF_FFFF;
        value = 0;
        case (address)
          A_ID: value = ID_VALUE;
          A_CTRL: value = ctrl;
          A_COMMAND: value = 0;
          A_STATUS: begin
            value = status_word(v);
            if (!read_bank_known) mask[3] = 0;
            if (search_busy) mask[1:0] = 0;
            if (bist_busy) mask = 32'hFFFF_FF30;
          end
          A_IRQ_ST: begin
            value = {27'd0, v.irq_status};
            if (search_busy) mask[IRQ_SEARCH_DONE] = 0;
            if (bist_busy || drop_irq_optional) mask[IRQ_DROP] = 0;
            if (bist_busy) mask[IRQ_BIST_DONE] = 0;
          end
          A_IRQ_EN: value = irq_enable;
          A_THRESH: value = threshold;
          A_DETCFG: value = detcfg;
          A_SRCHCFG: value = srchcfg;
          A_RESULT: begin
            value = result;
            if (search_busy || !result_known) mask = 0;
            else if (!result[16]) mask = 32'hFFFF_FC00;
          end
          A_RDCOUNT: begin
            value = v.read_count;
            if (bist_busy) mask = 32'hFFFF_FC00;
          end
          A_WRCOUNT: begin
            value = v.write_count;
            if (bist_busy) mask = 32'hFFFF_FC00;
          end
          A_DROPS: begin
            value = v.drops;
            if (bist_busy) mask = 32'hFF00_0000;
          end
          A_EVTLOST: value = evtlost;
          A_BISTCFG: value = bistcfg;
          A_BISTST: begin
            value = {bist_busy, bist_done, 30'd0};
            if (bist_busy) mask = 32'hC000_0000;
          end
          default: begin
            if (address >= A_REF && address <= A_REF + 64) begin
              word_index = (address - A_REF) / 4;
              value = ref_words[word_index];
            end else if (address >= A_RECORDS && address < A_RECORDS + 'h2000) begin
              base = (address - A_RECORDS) / 4;
              if (read_bank_known && bank_known[v.read_bank][base]) value = bank_mem[v.read_bank][base];
              else if (!read_bank_known && bank_known[0][base] && bank_known[1][base] &&
                       bank_mem[0][base] == bank_mem[1][base]) value = bank_mem[0][base];
              else mask = 0;
              if (mask != 0 && base % 4 == 3) mask = 32'h0000_FFFF;
            end else if (address >= A_SIGS && address < A_SIGS + 'h800) begin
              slot = (address - A_SIGS) / 4;
              value = history_mem[slot];
              mask = (history_known[slot] || !write_slot_known) ? 32'hFFFF_FFFF : 32'hFFFF_0000;
            end else if (address >= A_SCHED && address < A_SCHED + 'h800) begin
              slot = (address - A_SCHED) / 4;
              value = schedule_mem[slot];
              mask = schedule_known[slot] ? 32'hFFFF_FFFF : 32'hFFFF_0000;
            end
          end
        endcase
        cands.push_back('{value, mask});
      end
    endfunction
  endclass

endpackage
