// Logger unit testbench

module logger_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        bnd_valid = 1'b0;
  logic        bnd_close = 1'b0;
  logic [39:0] dwell_start = '0;
  logic [23:0] dwell_length = '0;
  logic [11:0] dwell_power = '0;
  logic        peak_valid = 1'b0;
  logic [19:0] peak_metric = '0;
  logic [39:0] peak_time = '0;
  logic [15:0] peak_freq = '0;
  logic        peak_seen = 1'b0;
  logic        cmd_release = 1'b0;
  logic        cmd_flush = 1'b0;
  logic        drops_clear = 1'b0;
  logic        rec_req = 1'b0;
  logic [10:0] rec_addr = '0;
  logic        bist_stop = 1'b0;
  logic        bist_clear = 1'b0;
  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic [31:0] bist_wdata = '0;
  logic [31:0] bist_expect = '0;
  logic        bist_compare = 1'b0;

  logic        rec_ack;
  logic [31:0] rec_rdata;
  logic        sig_valid;
  logic [15:0] sig_data;
  logic        evt_drop_valid;
  logic [63:0] evt_drop_data;
  logic        read_held;
  logic        read_bank;
  logic [9:0]  read_count;
  logic [9:0]  write_count;
  logic        flush_pending;
  logic [23:0] drops;
  logic        bank_ready_pulse;
  logic        drop_pulse;
  logic [7:0]  sram_busy;
  logic [7:0]  sram_bist_error;

  whb_logger dut (.*);

  always #4 clk = !clk;

  int errors = 0;

  task automatic fail(string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  // Reference model, updated at every edge from the inputs the logger sees

  logic [127:0] memory [2][512];
  logic [127:0] held_record;
  logic [39:0]  model_start;
  logic [23:0]  model_length;
  logic [11:0]  model_power;
  bit           model_bank = 1'b0;
  bit           model_held = 1'b0;
  int           model_read_count = 0;
  int           model_write_count = 0;
  bit           model_flush = 1'b0;
  int           model_drops = 0;
  bit           expect_ready = 1'b0;
  bit           expect_drop = 1'b0;
  logic [63:0]  expect_drop_data;
  bit           expect_sig = 1'b0;
  logic [15:0]  expect_signature;
  int           records_written = 0;
  int           records_dropped = 0;
  int           swaps = 0;

  // read window model
  bit           model_read_busy = 1'b0;
  int           model_read_wait = 0;
  bit           model_withdrawn = 1'b0;
  logic [31:0]  model_read_word;
  bit           expect_ack = 1'b0;
  logic [31:0]  expect_rdata;
  int           acks = 0;

  function automatic logic [11:0] to_float(longint value);
    int exponent = 0;
    if (value >= (longint'(1) << 23)) return 12'hFFF;
    while ((value >> exponent) >= 256) exponent++;
    return {4'(exponent), 8'(value >> exponent)};
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      bit swap;
      bit accept;
      bit drop;
      int target;
      int index;
      logic [127:0] record;
      logic [39:0] offset;
      logic [23:0] peak_index;
      logic [11:0] metric_float;

      // compare outputs of the last edge
      if (read_held !== model_held || read_bank !== !model_bank || read_count !== 10'(model_read_count) ||
          write_count !== 10'(model_write_count) || flush_pending !== model_flush || drops !== 24'(model_drops))
        fail($sformatf("status held %b bank %b counts %0d %0d flush %b drops %0d, expected %b %b %0d %0d %b %0d",
                       read_held, read_bank, read_count, write_count, flush_pending, drops,
                       model_held, !model_bank, model_read_count, model_write_count, model_flush, model_drops));
      if (bank_ready_pulse !== expect_ready) fail("bank_ready_pulse");
      if (drop_pulse !== expect_drop || evt_drop_valid !== expect_drop) fail("drop pulse or event");
      if (expect_drop && evt_drop_data !== expect_drop_data)
        fail($sformatf("DROP event %h, expected %h", evt_drop_data, expect_drop_data));
      if (sig_valid !== expect_sig) fail("sig_valid");
      if (expect_sig && sig_data !== expect_signature)
        fail($sformatf("signature %h, expected %h", sig_data, expect_signature));
      if (rec_ack !== expect_ack) fail($sformatf("rec_ack %b, expected %b", rec_ack, expect_ack));
      if (expect_ack && rec_rdata !== expect_rdata)
        fail($sformatf("record word %h, expected %h", rec_rdata, expect_rdata));
      if (expect_ack) acks++;

      // record from the held dwell and the peak
      offset = peak_time - model_start;
      peak_index = (peak_metric == 0) ? 24'd0 : (offset >= 40'h1000000) ? 24'hFFFFFF : offset[23:0];
      metric_float = to_float(peak_metric);
      record = {peak_freq, model_power, metric_float[11:8], metric_float[7:0], peak_index,
                model_length, model_start};

      // bank rules
      swap = !bist_stop && !model_held && (model_write_count == 512 || (model_flush && model_write_count != 0));
      accept = peak_valid && !bist_stop && (swap || model_write_count != 512);
      drop = peak_valid && !accept;
      target = swap ? int'(!model_bank) : int'(model_bank);
      index = swap ? 0 : model_write_count;

      // window read: issue, withdraw, answer
      expect_ack = 1'b0;
      if (model_read_busy) begin
        if (!rec_req) model_withdrawn = 1'b1;
        model_read_wait++;
        if (model_read_wait == 3) begin
          model_read_busy = 1'b0;
          expect_ack = rec_req && !model_withdrawn;
          expect_rdata = model_read_word;
        end
      end else if (rec_req && !rec_ack && !bist_stop && !swap) begin
        model_read_busy = 1'b1;
        model_read_wait = 0;
        model_withdrawn = 1'b0;
        model_read_word = memory[int'(!model_bank)][rec_addr[10:2]][32 * rec_addr[1:0] +: 32];
      end

      if (accept) begin
        memory[target][index] = record;
        records_written++;
      end
      if (drops_clear) model_drops = 0;
      if (drop) begin
        if (model_drops < 24'hFFFFFF) model_drops++;
        records_dropped++;
        expect_drop_data = {4'd3, 20'(model_drops), model_start};
      end
      expect_drop = drop;
      expect_sig = peak_valid;
      expect_signature = {peak_seen, model_power[11:5], 8'(to_float(model_length) >> 4)};

      expect_ready = 1'b0;
      if (bist_clear) begin
        model_bank = 1'b0;
        model_held = 1'b0;
        model_read_count = 0;
        model_write_count = 0;
        model_flush = 1'b0;
      end else if (swap) begin
        model_bank = !model_bank;
        model_held = 1'b1;
        model_read_count = model_write_count;
        model_write_count = accept ? 1 : 0;
        model_flush = 1'b0;
        expect_ready = 1'b1;
        swaps++;
      end else begin
        model_write_count += accept ? 1 : 0;
        if (cmd_release) model_held = 1'b0;
        if (cmd_flush) model_flush = 1'b1;
      end

      if (bnd_valid && bnd_close) begin
        model_start = dwell_start;
        model_length = dwell_length;
        model_power = dwell_power;
      end
    end
  end

  // Stimulus

  logic [39:0] clock_time = 40'd1000;

  task automatic tick();
    @(negedge clk);
    bnd_valid = 1'b0;
    bnd_close = 1'b0;
    peak_valid = 1'b0;
    cmd_release = 1'b0;
    cmd_flush = 1'b0;
    drops_clear = 1'b0;
    bist_clear = 1'b0;
    clock_time++;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) tick();
  endtask

  // Close a dwell and send its peak. The gap between dwells is kept short
  // here, the logger only relies on the peak following its boundary.
  task automatic dwell(int peak_delay);
    logic [39:0] start = clock_time - 40'($urandom % 100000);
    tick();
    bnd_valid = 1'b1;
    bnd_close = 1'b1;
    dwell_start = start;
    dwell_length = ($urandom % 4 == 0) ? 24'($urandom) : 24'(320 + $urandom % 5000);
    dwell_power = 12'($urandom);
    idle(peak_delay);
    peak_valid = 1'b1;
    case ($urandom % 4)
      0: peak_metric = 20'd0;
      1: peak_metric = 20'($urandom % 256);
      default: peak_metric = 20'($urandom);
    endcase
    peak_time = ($urandom % 8 == 0) ? start + 40'h1000000 + 40'($urandom % 1000) : start + 40'($urandom % 5000);
    peak_freq = 16'($urandom);
    peak_seen = 1'($urandom);
  endtask

  task automatic dwells(int count);
    for (int n = 0; n < count; n++) dwell(1 + $urandom % 200);
    tick();
  endtask

  task automatic read_word(int record, int word);
    int timeout = 0;
    @(negedge clk);
    rec_req = 1'b1;
    rec_addr = {9'(record), 2'(word)};
    do begin
      @(negedge clk);
      timeout++;
    end while (!rec_ack && timeout < 20);
    rec_req = 1'b0;
    if (timeout >= 20) fail("record window read never answered");
  endtask

  task automatic check(string name, bit condition);
    if (!condition) fail(name);
    else $display("  %s", name);
  endtask

  int dropped_before;

  initial begin
    idle(4);
    rst_n = 1'b1;
    idle(2);

    $display("logger_tb: fill a bank and hand it over");
    dwells(512);
    idle(2);
    check("first bank handed over", read_held && read_count == 512 && write_count == 0 && swaps == 1);

    $display("logger_tb: window reads of the held bank");
    for (int n = 0; n < 40; n++) read_word($urandom % 512, $urandom % 4);

    $display("logger_tb: fill the second bank, then drop");
    dwells(515);
    check("three records dropped", records_dropped == 3 && drops == 3 && write_count == 512);

    $display("logger_tb: release with a full write bank");
    tick();
    cmd_release = 1'b1;
    tick();
    check("no swap in the release cycle", swaps == 1);
    tick();
    check("swap in the cycle after", swaps == 2 && read_held);

    $display("logger_tb: flush with an empty write bank stays pending");
    tick();
    cmd_release = 1'b1;
    tick();
    cmd_flush = 1'b1;
    idle(3);
    check("flush pending", flush_pending && swaps == 2);
    dwells(1);
    idle(2);
    check("flush swapped one record", swaps == 3 && read_count == 1 && !flush_pending);
    read_word(0, 0);
    read_word(0, 3);

    $display("logger_tb: release and the filling record in one cycle");
    dwells(511);
    tick();
    cmd_release = 1'b1;
    bnd_valid = 1'b1;
    bnd_close = 1'b1;
    dwell_start = clock_time - 40'd400;
    dwell_length = 24'd400;
    idle(1);
    peak_valid = 1'b1;
    cmd_release = 1'b1;
    peak_metric = 20'd12345;
    peak_time = clock_time - 40'd100;
    idle(3);
    check("record written before the swap", swaps == 4 && read_count == 512 && write_count == 0);

    $display("logger_tb: window reads across a swap");
    for (int n = 0; n < 40; n++) begin
      dwell(1 + $urandom % 8);
      tick();
      cmd_flush = 1'b1;
      tick();
      fork
        read_word($urandom % 8, $urandom % 4);
        begin
          idle($urandom % 3);
          cmd_release = 1'b1;
          tick();
        end
      join
      idle(5);
    end
    check("swap on every release", swaps == 44);

    $display("logger_tb: withdrawn window reads");
    for (int n = 0; n < 10; n++) begin
      tick();
      rec_req = 1'b1;
      rec_addr = 11'($urandom);
      idle(1 + $urandom % 3);
      rec_req = 1'b0;
      idle($urandom % 3);
    end
    idle(10);

    $display("logger_tb: BIST stop and clear");
    bist_stop = 1'b1;
    dropped_before = records_dropped;
    dwells(4);
    check("records dropped during BIST", records_dropped == dropped_before + 4 && drops == 7);
    tick();
    bist_clear = 1'b1;
    tick();
    bist_stop = 1'b0;
    idle(2);
    check("banks empty after clear", !read_held && read_count == 0 && write_count == 0 && !flush_pending);
    tick();
    drops_clear = 1'b1;
    idle(2);
    check("drops cleared", drops == 0);
    dwells(20);

    $display("logger_tb: %0d records written, %0d dropped, %0d swaps, %0d window reads answered",
             records_written, records_dropped, swaps, acks);
    if (errors != 0) $fatal(1, "logger_tb: FAILED with %0d errors", errors);
    $display("logger_tb: PASSED");
    $finish;
  end

endmodule
