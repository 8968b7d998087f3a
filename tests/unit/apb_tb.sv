// APB bridge and register file unit test

module apb_tb;

  logic pclk = 1'b0;
  logic clk = 1'b0;
  logic presetn = 1'b0;
  logic rst_n = 1'b0;

  always #10 pclk = ~pclk;
  realtime clk_half = 4.3475ns;

  always #(clk_half) clk = ~clk;

  // APB side
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [15:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;

  // Core side
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        irq_core;

  // Unit stubs
  logic        rec_req;
  logic [10:0] rec_addr;
  logic        rec_ack = 1'b0;
  logic [31:0] rec_rdata = '0;
  logic        win_req;
  logic        win_sel;
  logic [8:0]  win_addr;
  logic        win_ack = 1'b0;
  logic [15:0] win_rdata = '0;
  logic        ref_we;
  logic [4:0]  ref_addr;
  logic [31:0] ref_wdata;
  logic [31:0] ref_words [17];
  logic        bist_busy = 1'b0;
  logic        bank_ready_pulse = 1'b0;
  logic        cmd_search_start;
  logic        cmd_flush;
  logic        cmd_release;
  logic        cmd_bist_start;
  logic        drops_clear;
  logic        smp_valid;
  logic [7:0]  smp_i;
  logic [7:0]  smp_q;
  logic [39:0] smp_time;
  logic        enable;
  logic        corr_enable;
  logic [19:0] threshold;
  logic [2:0]  shift;
  logic [15:0] tolerance;
  logic [15:0] min_pairs;
  logic [15:0] pause;
  logic        s_axis_tvalid = 1'b0;
  logic [15:0] s_axis_tdata = '0;

  whb_apb u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (psel),
    .apb_penable (penable),
    .apb_pwrite  (pwrite),
    .apb_paddr   (paddr),
    .apb_pwdata  (pwdata),
    .apb_prdata  (prdata),
    .apb_pready  (pready),
    .apb_pslverr (pslverr),
    .irq         (irq),
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error),
    .irq_core    (irq_core)
  );

  whb_ctrl u_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_scan_en      (1'b0),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tdata      (s_axis_tdata),
    .smp_valid         (smp_valid),
    .smp_i             (smp_i),
    .smp_q             (smp_q),
    .smp_time          (smp_time),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .reg_error         (reg_error),
    .enable            (enable),
    .corr_enable       (corr_enable),
    .threshold         (threshold),
    .shift             (shift),
    .tolerance         (tolerance),
    .min_pairs         (min_pairs),
    .pause             (pause),
    .cmd_search_start  (cmd_search_start),
    .cmd_flush         (cmd_flush),
    .cmd_release       (cmd_release),
    .cmd_bist_start    (cmd_bist_start),
    .drops_clear       (drops_clear),
    .ref_we            (ref_we),
    .ref_addr          (ref_addr),
    .ref_wdata         (ref_wdata),
    .ref_rdata         (ref_addr < 5'd17 ? ref_words[ref_addr] : 32'd0),
    .rec_req           (rec_req),
    .rec_addr          (rec_addr),
    .rec_ack           (rec_ack),
    .rec_rdata         (rec_rdata),
    .win_req           (win_req),
    .win_sel           (win_sel),
    .win_addr          (win_addr),
    .win_ack           (win_ack),
    .win_rdata         (win_rdata),
    .search_busy       (1'b0),
    .schedule_valid    (1'b0),
    .result_period     (10'd0),
    .result_found      (1'b0),
    .result_done       (1'b0),
    .read_held         (1'b0),
    .read_bank         (1'b0),
    .read_count        (10'd0),
    .write_count       (10'd0),
    .flush_pending     (1'b0),
    .drops             (24'h123456),
    .lost_count        (16'h0042),
    .bist_busy         (bist_busy),
    .bist_done         (1'b0),
    .bist_fail         (1'b0),
    .bist_fail_map     (10'd0),
    .bist_first_addr   (9'd0),
    .bist_first_macro  (4'd0),
    .bank_ready_pulse  (bank_ready_pulse),
    .drop_pulse        (1'b0),
    .search_done_pulse (1'b0),
    .bist_done_pulse   (1'b0),
    .overflow_pulse    (1'b0),
    .irq_core          (irq_core)
  );

  // Reference words behave like the correlator's register file
  always @(posedge clk) begin
    if (ref_we && ref_addr < 5'd17) begin
      ref_words[ref_addr] <= ref_wdata;
    end
  end

  // Answer window reads after a programmable delay
  int window_delay = 6;
  int window_answers = 0;

  always @(posedge clk) begin
    rec_ack <= 1'b0;
    win_ack <= 1'b0;
    if (rec_req || win_req) begin
      repeat (window_delay) begin
        @(posedge clk);
        if (!(rec_req || win_req)) break;
      end
      if (rec_req) begin
        rec_ack   <= 1'b1;
        rec_rdata <= {21'h0ACE0, rec_addr};
        window_answers++;
      end else if (win_req) begin
        win_ack   <= 1'b1;
        win_rdata <= {win_sel, 6'd0, win_addr};
        window_answers++;
      end
      @(posedge clk);
      rec_ack <= 1'b0;
      win_ack <= 1'b0;
    end
  end

  // Transfers
  int errors = 0;
  int last_cycles;
  bit chained = 1'b0;

  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error);
    int cycles = 1;
    if (!chained) begin
      @(posedge pclk);
      #1;
    end
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(posedge pclk);
    #1 penable = 1'b1;
    forever begin
      cycles++;
      @(posedge pclk);
      if (pready === 1'b1) break;
      if (cycles > 5000) begin
        $error("transfer to %h never ended", address);
        errors++;
        break;
      end
    end
    read_data   = prdata;
    error       = pslverr;
    last_cycles = cycles;
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic check_read(input logic [15:0] address, input logic [31:0] expected,
                            input logic expected_error);
    logic [31:0] value;
    logic        error;
    transfer(1'b0, address, 32'd0, value, error);
    if (error !== expected_error || (!expected_error && value !== expected)) begin
      $error("read %h: got %h error %b, expected %h error %b", address, value, error, expected,
             expected_error);
      errors++;
    end
  endtask

  task automatic check_write(input logic [15:0] address, input logic [31:0] data,
                             input logic expected_error);
    logic [31:0] value;
    logic        error;
    transfer(1'b1, address, data, value, error);
    if (error !== expected_error) begin
      $error("write %h: error %b, expected %b", address, error, expected_error);
      errors++;
    end
  endtask

  logic [31:0] value;
  logic        error;
  int          answers_before;

  initial begin
    $display("apb_tb: reset");
    repeat (4) @(posedge pclk);
    presetn = 1'b1;
    rst_n   = 1'b1;
    repeat (4) @(posedge pclk);

    $display("apb_tb: reset values and access time");
    check_read(16'h0000, 32'h5748_0011, 1'b0);
    $display("apb_tb: a register read took %0d pclk cycles from setup to the ready cycle", last_cycles);
    check_read(16'h0018, 32'h0001_0000, 1'b0);
    check_read(16'h001C, 32'h0000_0002, 1'b0);
    check_read(16'h0020, 32'h0010_0000, 1'b0);
    check_read(16'h0038, 32'h0000_0001, 1'b0);
    check_read(16'h0030, 32'h0012_3456, 1'b0);
    check_read(16'h0034, 32'h0000_0042, 1'b0);

    $display("apb_tb: read and write");
    check_write(16'h0004, 32'h0000_0003, 1'b0);
    check_read(16'h0004, 32'h0000_0003, 1'b0);
    check_write(16'h0018, 32'hFFFF_FFFF, 1'b0);
    check_read(16'h0018, 32'h000F_FFFF, 1'b0);
    check_write(16'h001C, 32'h0000_0000, 1'b0);
    check_read(16'h001C, 32'h0000_0000, 1'b0);
    if (shift !== 3'd1) begin
      $error("DETCFG 0 not handed on as 1");
      errors++;
    end
    check_write(16'h0020, 32'h0000_0005, 1'b0);
    if (min_pairs !== 16'd1 || tolerance !== 16'd5) begin
      $error("SRCHCFG fields wrong: %0d %0d", min_pairs, tolerance);
      errors++;
    end
    check_write(16'h0000, 32'h1234_5678, 1'b0);
    check_read(16'h0000, 32'h5748_0011, 1'b0);
    check_read(16'h0008, 32'h0000_0000, 1'b0);
    check_write(16'h0140, 32'hFFFF_FFFF, 1'b0);
    check_read(16'h0140, 32'h0FFF_FFFF, 1'b0);
    check_write(16'h0104, 32'hCAFE_F00D, 1'b0);
    check_read(16'h0104, 32'hCAFE_F00D, 1'b0);

    $display("apb_tb: interrupt status");
    check_write(16'h0014, 32'h0000_0001, 1'b0);
    @(posedge clk);
    #1 bank_ready_pulse = 1'b1;
    @(posedge clk);
    #1 bank_ready_pulse = 1'b0;
    repeat (6) @(posedge pclk);
    if (irq !== 1'b1) begin
      $error("irq not raised");
      errors++;
    end
    check_read(16'h0010, 32'h0000_0001, 1'b0);
    check_write(16'h0010, 32'h0000_0001, 1'b0);
    check_read(16'h0010, 32'h0000_0000, 1'b0);
    repeat (6) @(posedge pclk);
    if (irq !== 1'b0) begin
      $error("irq not cleared");
      errors++;
    end

    // Start each setup phase in the cycle after the last transfer ended
    $display("apb_tb: back-to-back transfers");
    chained = 1'b1;
    check_write(16'h0018, 32'h0000_0123, 1'b0);
    check_read(16'h001C, 32'h0000_0000, 1'b0);
    check_read(16'h0018, 32'h0000_0123, 1'b0);
    check_read(16'h0000, 32'h5748_0011, 1'b0);
    check_write(16'h0038, 32'h0000_0009, 1'b0);
    check_read(16'h0038, 32'h0000_0009, 1'b0);
    check_read(16'h0034, 32'h0000_0042, 1'b0);

    // Repeat with the core clock slower than pclk, where an old acknowledge
    // is still up when the next setup phase starts
    $display("apb_tb: back-to-back transfers with a 25 MHz core clock");
    clk_half = 20ns;
    check_write(16'h0018, 32'h0000_0456, 1'b0);
    check_read(16'h001C, 32'h0000_0000, 1'b0);
    check_read(16'h0018, 32'h0000_0456, 1'b0);
    check_read(16'h0000, 32'h5748_0011, 1'b0);
    clk_half = 4.3475ns;
    chained = 1'b0;

    $display("apb_tb: windows");
    check_read(16'h4014, {21'h0ACE0, 11'h005}, 1'b0);
    $display("apb_tb: a record window read took %0d pclk cycles", last_cycles);
    check_read(16'h8008, 32'h0000_0002, 1'b0);
    check_read(16'h8FFC, 32'h0000_81FF, 1'b0);

    $display("apb_tb: error responses");
    check_read(16'h0044, 32'd0, 1'b1);
    check_read(16'h0144, 32'd0, 1'b1);
    check_write(16'h2000, 32'd0, 1'b1);
    check_read(16'h9000, 32'd0, 1'b1);
    bist_busy = 1'b1;
    check_read(16'h4000, 32'd0, 1'b1);
    check_read(16'h8000, 32'd0, 1'b1);
    check_write(16'h4000, 32'd0, 1'b0);
    check_read(16'h0004, 32'h0000_0003, 1'b0);
    bist_busy = 1'b0;

    $display("apb_tb: presetn during a long window read");
    window_delay   = 300;
    answers_before = window_answers;
    fork
      transfer(1'b0, 16'h4000, 32'd0, value, error);
      begin
        repeat (10) @(posedge pclk);
        #2 presetn = 1'b0;
        repeat (3) @(posedge pclk);
        #2 presetn = 1'b1;
      end
    join_any
    disable fork;
    psel    = 1'b0;
    penable = 1'b0;
    window_delay = 6;
    check_write(16'h0018, 32'h0000_0777, 1'b0);
    check_read(16'h0018, 32'h0000_0777, 1'b0);
    if (window_answers != answers_before) begin
      $error("the cut window read was answered");
      errors++;
    end

    // Cut reads at every point, before and after the core has answered
    $display("apb_tb: presetn at every point of a window read");
    window_delay = 12;
    for (int offset = 1; offset < 14; offset++) begin
      fork
        transfer(1'b0, 16'h4000 + 16'(offset * 16), 32'd0, value, error);
        begin
          repeat (offset) @(posedge pclk);
          #2 presetn = 1'b0;
          repeat (3) @(posedge pclk);
          #2 presetn = 1'b1;
        end
      join_any
      disable fork;
      psel    = 1'b0;
      penable = 1'b0;
      check_write(16'h0018, 32'(offset), 1'b0);
      check_read(16'h0018, 32'(offset), 1'b0);
      check_read(16'h4008, {21'h0ACE0, 11'h002}, 1'b0);
    end
    window_delay = 6;

    $display("apb_tb: core reset during a transfer");
    window_delay = 300;
    fork
      transfer(1'b0, 16'h4000, 32'd0, value, error);
      begin
        repeat (10) @(posedge pclk);
        #3 rst_n = 1'b0;
      end
    join
    if (error !== 1'b1) begin
      $error("transfer cut by a core reset ended without an error");
      errors++;
    end
    window_delay = 6;
    check_read(16'h0000, 32'd0, 1'b1);
    check_write(16'h0004, 32'h0000_0001, 1'b1);
    #3 rst_n = 1'b1;
    repeat (3) @(posedge pclk);
    check_read(16'h0004, 32'h0000_0000, 1'b0);
    check_read(16'h0018, 32'h0001_0000, 1'b0);

    $display("apb_tb: samples");
    @(posedge clk);
    for (int index = 0; index < 20; index++) begin
      #1;
      s_axis_tvalid = index % 3 != 1;
      s_axis_tdata  = 16'(index);
      @(posedge clk);
    end
    #1 s_axis_tvalid = 1'b0;
    @(posedge clk);
    #1;
    if (smp_time !== 40'd13) begin
      $error("timestamp after 14 samples is %0d", smp_time);
      errors++;
    end

    if (errors != 0) begin
      $error("apb_tb: FAIL with %0d errors", errors);
    end else begin
      $display("apb_tb: PASS");
    end
    $finish;
  end

endmodule
