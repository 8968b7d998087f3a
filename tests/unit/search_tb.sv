// Period search unit testbench

module search_tb #(
  parameter int LANES = 32
);

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_scan_en = 1'b0;
  logic        sig_valid = 1'b0;
  logic [15:0] sig_data = '0;
  logic        cmd_start = 1'b0;
  logic [15:0] tolerance = '0;
  logic [15:0] min_pairs = 16'd16;
  logic        win_req = 1'b0;
  logic        win_sel = 1'b0;
  logic [8:0]  win_addr = '0;
  logic        bist_stop = 1'b0;
  logic        bist_clear = 1'b0;
  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic [15:0] bist_wdata = '0;
  logic [15:0] bist_expect = '0;
  logic        bist_compare = 1'b0;

  logic        win_ack;
  logic [15:0] win_rdata;
  logic        busy;
  logic        schedule_valid;
  logic [9:0]  result_period;
  logic        result_found;
  logic        result_done;
  logic        done_pulse;
  logic        evt_period_valid;
  logic [63:0] evt_period_data;
  logic [1:0]  sram_busy;
  logic [1:0]  sram_bist_error;

  whb_search #(.LANES(LANES)) dut (.*);

  always #4 clk = !clk;

  int errors = 0;

  task automatic fail(string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  // History model

  logic [15:0] ring [512];
  int          write_pointer = 0;
  int          entries = 0;
  int          arrivals = 0;

  function automatic logic [15:0] age(int start, int value_age);
    return ring[(start - 1 - value_age) & 511];
  endfunction

  // Signature driver: one signature every `spacing` cycles while enabled

  int  spacing = 0;
  bit  junk = 1'b0;
  int  pattern_period = 1;
  logic [15:0] pattern [512];
  int  pattern_index = 0;

  task automatic tick();
    @(negedge clk);
    sig_valid = 1'b0;
    cmd_start = 1'b0;
    bist_clear = 1'b0;
  endtask

  function automatic void store(logic [15:0] value);
    ring[write_pointer] = value;
    write_pointer = (write_pointer + 1) & 511;
    if (entries < 512) entries++;
  endfunction

  task automatic send(logic [15:0] value);
    tick();
    sig_valid = 1'b1;
    sig_data = value;
    store(value);
    arrivals++;
  endtask

  task automatic fill_periodic(int period, int count);
    for (int n = 0; n < period; n++) pattern[n] = 16'($urandom);
    pattern_period = period;
    for (int n = 0; n < count; n++) begin
      send(pattern[pattern_index % period]);
      pattern_index++;
    end
    tick();
  endtask

  // Brute-force reference over the history as it stands
  function automatic void reference(int count, int tol, int pairs_needed,
                                    output int period, output int mismatches, output int pairs);
    int start = write_pointer;
    period = 0;
    mismatches = 0;
    pairs = 0;
    if (pairs_needed == 0) pairs_needed = 1;
    for (int lag = 1; lag <= 512 && period == 0; lag++) begin
      int wrong = 0;
      for (int a = 0; a + lag < count; a++) begin
        if (age(start, a) != age(start, a + lag)) wrong++;
      end
      if (count - lag >= pairs_needed && wrong <= tol) begin
        period = lag;
        mismatches = wrong;
        pairs = count - lag;
      end
    end
  endfunction

  // Run one search, sending a junk signature every `spacing` cycles
  logic [15:0] latched [512];
  int          latched_count;
  int          latched_pointer;
  int          search_cycles;
  logic [63:0] event_word;
  bit          event_seen;

  task automatic search(int gap);
    int since = 0;
    for (int n = 0; n < 512; n++) latched[n] = ring[n];
    latched_count = entries;
    latched_pointer = write_pointer;
    tick();
    cmd_start = 1'b1;
    search_cycles = 0;
    event_seen = 1'b0;
    do begin
      tick();
      search_cycles++;
      since++;
      if (gap != 0 && since >= gap) begin
        logic [15:0] value = junk ? 16'($urandom) : pattern[pattern_index % pattern_period];
        if (!junk) pattern_index++;
        sig_valid = 1'b1;
        sig_data = value;
        store(value);
        arrivals++;
        since = 0;
      end
    end while (!done_pulse && search_cycles < 100000);
    if (search_cycles >= 100000) fail("search never finished");
  endtask

  always @(posedge clk) begin
    if (evt_period_valid) begin
      event_word <= evt_period_data;
      event_seen <= 1'b1;
      if (!done_pulse) fail("event without done_pulse");
    end
  end

  task automatic read_window(bit select, int address, output logic [15:0] value, output int latency);
    latency = 0;
    @(negedge clk);
    win_req = 1'b1;
    win_sel = select;
    win_addr = 9'(address);
    do begin
      @(negedge clk);
      latency++;
    end while (!win_ack && latency < 5000);
    value = win_rdata;
    win_req = 1'b0;
    if (latency >= 5000) fail("window read never answered");
  endtask

  task automatic check_schedule(int period);
    logic [15:0] value;
    int latency;
    int wrong = 0;
    for (int slot = 0; slot < period; slot++) begin
      read_window(1'b1, slot, value, latency);
      if (value !== latched[(latched_pointer - period + slot) & 511]) wrong++;
    end
    if (wrong != 0) fail($sformatf("%0d schedule slots differ", wrong));
  endtask

  task automatic expect_result(string name, int period, int mismatches, int pairs_low, int pairs_high);
    int pairs;
    tick();
    pairs = int'(event_word[47:32]);
    if (!event_seen) fail({name, ": no event"});
    if (period == 0) begin
      if (result_found || schedule_valid || event_word !== {4'd5, 60'd0})
        fail($sformatf("%s: expected NO_PERIOD, got found %b event %h", name, result_found, event_word));
    end else if (!result_found || !result_done || !schedule_valid || result_period != 10'(period) ||
                 event_word[63:60] != 4'd4 || event_word[9:0] != 10'(period) ||
                 event_word[31:16] != 16'(mismatches) || pairs < pairs_low || pairs > pairs_high) begin
      fail($sformatf("%s: period %0d found %b event %h, expected period %0d mismatches %0d pairs %0d to %0d",
                     name, result_period, result_found, event_word, period, mismatches, pairs_low, pairs_high));
    end else begin
      check_schedule(period);
    end
    $display("  %s: period %0d, pairs %0d, mismatches %0d, %0d cycles", name, result_period,
             pairs, event_word[31:16], search_cycles);
  endtask

  task automatic clear_history();
    tick();
    bist_stop = 1'b1;
    tick();
    bist_clear = 1'b1;
    tick();
    bist_stop = 1'b0;
    for (int n = 0; n < 512; n++) ring[n] = 'x;
    write_pointer = 0;
    entries = 0;
    tick();
  endtask

  int test_periods[3] = '{3, 24, 200};
  int t;
  int count;
  int address;
  logic [15:0] expected;
  int period;
  int mismatches;
  int pairs;
  logic [15:0] value;
  int latency;

  initial begin
    repeat (4) tick();
    rst_n = 1'b1;
    repeat (2) tick();
    $display("search_tb: %0d lanes", LANES);

    // periodic full histories, quiet and with dwells arriving
    foreach (test_periods[index]) begin
      t = test_periods[index];
      clear_history();
      junk = 1'b0;
      fill_periodic(t, 512 + t / 2);
      search(0);
      expect_result($sformatf("T = %0d, quiet", t), t, 0, 512 - t, 512 - t);
      junk = 1'b1;
      search(320);
      expect_result($sformatf("T = %0d, junk every 320 cycles", t), t, 0, 511 - t - search_cycles / 320, 512 - t);
      clear_history();
      junk = 1'b0;
      fill_periodic(t, 512);
      search(320);
      expect_result($sformatf("T = %0d, pattern every 320 cycles", t), t, 0, 511 - t - search_cycles / 320, 512 - t);
    end

    // lag 512 must never win, even with every entry equal
    clear_history();
    fill_periodic(1, 512);
    min_pairs = 16'd0;
    search(0);
    expect_result("constant history", 1, 0, 511, 511);
    min_pairs = 16'd511;
    search(0);
    expect_result("511 pairs needed", 1, 0, 511, 511);
    min_pairs = 16'd512;
    search(0);
    expect_result("512 pairs needed", 0, 0, 0, 0);
    min_pairs = 16'd16;

    // random histories against the brute-force reference
    for (int trial = 0; trial < 12; trial++) begin
      count = 20 + $urandom % 600;
      clear_history();
      for (int n = 0; n < count; n++) send(16'($urandom % 3));
      tolerance = (trial == 0) ? 16'hFFFF : 16'($urandom % 40);
      min_pairs = 16'($urandom % 64);
      reference(entries, tolerance, min_pairs, period, mismatches, pairs);
      search(0);
      expect_result($sformatf("random %0d entries, tolerance %0d, pairs %0d", entries, tolerance, min_pairs),
                    period, mismatches, pairs, pairs);
    end
    tolerance = 16'd0;
    min_pairs = 16'd16;

    // empty history
    clear_history();
    search(0);
    expect_result("empty history", 0, 0, 0, 0);

    // window reads outside and during a search
    clear_history();
    fill_periodic(24, 512);
    read_window(1'b0, (write_pointer - 6) & 511, value, latency);
    if (value !== ring[(write_pointer - 6) & 511]) fail("signature window read");
    address = (write_pointer - 5) & 511;
    expected = ring[address];
    begin
      fork
        search(0);
        begin
          repeat (100) @(negedge clk);
          read_window(1'b0, address, value, latency);
          if (value !== expected) fail("signature window read during a search");
          if (!busy) fail("window read during a search answered after the search");
          $display("  window read during a search answered after %0d cycles", latency);
          if (latency < 100) fail("window read did not wait for the pass");
        end
      join
      expect_result("T = 24 with a window read", 24, 0, 488, 488);
    end

    // withdrawn window read, then an answered one
    tick();
    win_req = 1'b1;
    win_sel = 1'b1;
    win_addr = 9'd3;
    tick();
    win_req = 1'b0;
    repeat (6) begin
      tick();
      if (win_ack) fail("withdrawn window read answered");
    end
    read_window(1'b1, 3, value, latency);
    if (value !== latched[(latched_pointer - 24 + 3) & 511]) fail("schedule window read");

    // BIST abandons a search
    tick();
    cmd_start = 1'b1;
    repeat (300) tick();
    if (!busy) fail("search not running before BIST");
    bist_stop = 1'b1;
    tick();
    repeat (20) begin
      tick();
      if (busy || done_pulse || evt_period_valid) fail("search not abandoned");
      if (sram_busy != 2'b00) fail("memory access during BIST");
    end
    bist_clear = 1'b1;
    tick();
    bist_stop = 1'b0;
    repeat (4) tick();
    if (schedule_valid || result_done) fail("state after BIST");
    for (int n = 0; n < 512; n++) ring[n] = 'x;
    write_pointer = 0;
    entries = 0;
    fill_periodic(7, 100);
    search(0);
    expect_result("T = 7 after BIST", 7, 0, 93, 93);

    $display("search_tb: %0d signatures sent", arrivals);
    if (errors != 0) $fatal(1, "search_tb: FAILED with %0d errors", errors);
    $display("search_tb: PASSED");
    $finish;
  end

endmodule
