// Memory BIST fault injection bench
`timescale 1ns/1ps

module bist_fault_tb;
  import bist_fault_pkg::*;

  localparam realtime CorePeriod = 8.695;
  localparam realtime ApbPeriod = 20.0;
  localparam int RunOps = 6 * 10 * 512 + 4 * 512;

  localparam logic [15:0] AddrId      = 16'h0000;
  localparam logic [15:0] AddrCommand = 16'h0008;
  localparam logic [15:0] AddrStatus  = 16'h000C;
  localparam logic [15:0] AddrIrqSt   = 16'h0010;
  localparam logic [15:0] AddrIrqEn   = 16'h0014;
  localparam logic [15:0] AddrBistCfg = 16'h0038;
  localparam logic [15:0] AddrBistSt  = 16'h003C;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic [15:0] s_axis_tdata = '0;
  logic        evt_valid;
  logic [63:0] evt_data;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        test_mode = 1'b0;
  logic        test_scan_en = 1'b0;
  logic [7:0]  test_scan_in = '0;
  logic [7:0]  test_scan_out;
  logic        test_bist_start = 1'b0;
  logic        test_bist_done;
  logic        test_bist_fail;

  windhover_bha dut (.*);

  always #(CorePeriod / 2) clk_core = ~clk_core;

  initial begin
    #3.1;
    forever #(ApbPeriod / 2) pclk = ~pclk;
  end

  longint core_cycle;

  always @(posedge clk_core) core_cycle++;

  // Run options
  string   case_name = "unnamed";
  string   class_name = "none";
  string   start_by = "pin";
  int      fault_macro;
  int      pause = -1;
  int      runs = 1;
  int      expect_detect = -1;
  string   expect_phase = "";
  string   failures[$];
  int      slot_of[Macros];

  string   bench_scope;

  // Name the macro of each BISTST index
  function automatic string macro_path(int macro);
    if (macro < 8) return $sformatf("%s.dut.u_logger.g_memory[%0d].u_sram.u_macro", bench_scope, macro);
    if (macro == 8) return {bench_scope, ".dut.u_search.u_history.u_macro"};
    return {bench_scope, ".dut.u_search.u_schedule.u_macro"};
  endfunction

  function automatic void fail(string reason);
    failures.push_back(reason);
    $display("bist_fault: check failed: %s", reason);
  endfunction

  task automatic finish();
    if (failures.size() == 0) begin
      $display("bist_fault: RESULT PASS case=%s", case_name);
    end else begin
      $fatal(1, "bist_fault: RESULT FAIL case=%s checks=%0d reason=%s", case_name, failures.size(),
             failures[0]);
    end
    $finish;
  endtask

  // APB master
  task automatic apb_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    int waited;

    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > 1000) begin
        fail($sformatf("apb_timeout addr=0x%04h", addr));
        finish();
      end
    end while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    apb_transfer(1'b1, addr, data, unused, error);
    if (error !== 1'b0) fail($sformatf("apb_write_error addr=0x%04h", addr));
  endtask

  task automatic apb_read(logic [15:0] addr, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, addr, '0, data, error);
    if (error !== 1'b0) fail($sformatf("apb_read_error addr=0x%04h", addr));
  endtask

  // Map every model instance to its macro index
  task automatic find_macros();
    for (int macro = 0; macro < Macros; macro++) begin
      slot_of[macro] = -1;
      foreach (instance_paths[slot]) begin
        if (instance_paths[slot] == macro_path(macro)) begin
          if (slot_of[macro] >= 0) $fatal(1, "bist_fault: %s registered twice", macro_path(macro));
          slot_of[macro] = slot;
        end
      end
      if (slot_of[macro] < 0) begin
        foreach (instance_paths[slot]) $display("bist_fault: model instance %s", instance_paths[slot]);
        $fatal(1, "bist_fault: no model instance at %s", macro_path(macro));
      end
    end
    if (instance_paths.size() != Macros) begin
      $fatal(1, "bist_fault: %0d model instances, expected %0d", instance_paths.size(), Macros);
    end
    $display("bist_fault: all %0d macros found", Macros);
  endtask

  task automatic clear_statistics();
    for (int slot = 0; slot < Macros; slot++) begin
      bist_reads[slot] = 0;
      bist_writes[slot] = 0;
      longest_idle[slot] = 0;
    end
    diverged = 1'b0;
    diverged_path = "";
  endtask

  // Run one BIST pass and check its outcome
  task automatic run_bist(int run);
    longint   started;
    longint   limit;
    longint   planned;
    longint   length;
    longint   progress;
    realtime  fail_rise;
    bit       detect;
    int       units;
    logic [31:0] bistst;
    logic [31:0] status;
    logic [31:0] irq_st;

    clear_statistics();
    units = pause >= 0 ? pause : 1;
    planned = RunOps + 2 * units * 1024;
    limit = planned + 4096;
    fail_rise = 0;

    // Start from the pin or from the register map
    $display("bist_fault: run %0d start from %s at cycle %0d", run, start_by, core_cycle);
    if (start_by == "apb") begin
      apb_write(AddrCommand, 32'h0000_0008);
    end else begin
      @(posedge clk_core);
      #2.3;
      test_bist_start = 1'b1;
      repeat (4) @(posedge clk_core);
      #1.7;
      test_bist_start = 1'b0;
    end
    started = core_cycle;

    // Wait for the end, with a watchdog
    progress = 0;
    while (test_bist_done === 1'b1) begin
      @(posedge clk_core);
      if (core_cycle - started > 64) begin
        fail("done_did_not_fall");
        finish();
      end
    end
    while (test_bist_done !== 1'b1) begin
      @(posedge clk_core);
      if (test_bist_fail === 1'b1 && fail_rise == 0) fail_rise = $realtime;
      if (bist_reads[slot_of[0]] + bist_writes[slot_of[0]] >= progress + 5120) begin
        progress += 5120;
        $display("bist_fault: %0d of %0d operations at cycle %0d", progress, RunOps,
                 core_cycle - started);
      end
      if (core_cycle - started > limit) begin
        fail($sformatf("timeout after %0d cycles", limit));
        finish();
      end
    end
    length = core_cycle - started;
    $display("bist_fault: run %0d done after %0d cycles, planned %0d plus entry and exit",
             run, length, planned);
    if (length < planned || length > planned + 64) begin
      fail($sformatf("run_length %0d, planned %0d", length, planned));
    end

    // Let the status cross into the register map
    repeat (8) @(posedge clk_core);
    detect = expect_detect > 0;

    // Pin results
    if (detect && test_bist_fail !== 1'b1) begin
      fail("not_detected");
    end else if (!detect && test_bist_fail !== 1'b0) begin
      fail($sformatf("false_fail test_bist_fail=%b", test_bist_fail));
    end
    if (fail_rise > 0) begin
      $display("bist_fault: test_bist_fail rose %0.0f cycles after the first faulty read",
               (fail_rise - diverged_time) / CorePeriod);
    end

    // Model statistics
    for (int macro = 0; macro < Macros; macro++) begin
      int slot;
      slot = slot_of[macro];
      if (bist_reads[slot] != RunOps / 2 || bist_writes[slot] != RunOps / 2) begin
        fail($sformatf("operations macro=%0d reads=%0d writes=%0d, expected %0d each",
                       macro, bist_reads[slot], bist_writes[slot], RunOps / 2));
      end
      if (units > 0 && (longest_idle[slot] < units * 1024 || longest_idle[slot] > units * 1024 + 8)) begin
        fail($sformatf("pause macro=%0d %0d cycles, expected %0d", macro, longest_idle[slot],
                       units * 1024));
      end
    end
    $display("bist_fault: macro 0 saw %0d reads, %0d writes, longest pause %0d cycles",
             bist_reads[slot_of[0]], bist_writes[slot_of[0]], longest_idle[slot_of[0]]);
    if (protocol_errors != 0) fail($sformatf("protocol_errors %0d", protocol_errors));

    // Register results
    apb_read(AddrBistSt, bistst);
    apb_read(AddrStatus, status);
    apb_read(AddrIrqSt, irq_st);
    $display("bist_fault: BISTST 0x%08h FAIL 0x%03h FIRST_MACRO %0d FIRST_ADDR %0d, STATUS 0x%08h, IRQ_ST 0x%08h",
             bistst, bistst[9:0], bistst[22:19], bistst[18:10], status, irq_st);
    if (bistst[30] !== 1'b1 || bistst[31] !== 1'b0) fail("bistst_done_busy");
    if (status[4] !== 1'b0 || status[5] !== 1'b1 || status[6] !== detect || status[7] !== 1'b1) begin
      fail($sformatf("status 0x%08h", status));
    end
    if (irq_st[3] !== 1'b1 || irq !== 1'b1) fail($sformatf("irq %b IRQ_ST 0x%08h", irq, irq_st));
    apb_write(AddrIrqSt, 32'h0000_0008);

    if (detect) begin
      if (!diverged) begin
        fail("fault_not_excited");
      end else begin
        $display("bist_fault: first faulty read in %s, macro %s address %0d",
                 phase_name(diverged_op), diverged_path, diverged_addr);
        if (diverged_path != fault_path) fail("faulty read outside the faulty macro");
        if (bistst[9:0] !== 10'(1 << fault_macro)) fail($sformatf("fail_map 0x%03h", bistst[9:0]));
        if (bistst[22:19] !== 4'(fault_macro)) fail($sformatf("first_macro %0d", bistst[22:19]));
        if (bistst[18:10] !== 9'(diverged_addr)) begin
          fail($sformatf("first_addr %0d, first faulty read at %0d", bistst[18:10], diverged_addr));
        end
        if (expect_phase != "" && phase_name(diverged_op) != expect_phase) begin
          fail($sformatf("phase %s, expected %s", phase_name(diverged_op), expect_phase));
        end
      end
    end else begin
      if (bistst[9:0] !== 10'd0) fail($sformatf("fail_map 0x%03h", bistst[9:0]));
      if (diverged) begin
        $display("bist_fault: the fault changed a read in %s that BIST must not see",
                 phase_name(diverged_op));
        if (class_name == "none") fail("faulty read without a fault");
      end
    end
  endtask

  initial begin
    logic [31:0] data;

    // Read the options
    bench_scope = $sformatf("%m");
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("fault=%s", class_name));
    void'($value$plusargs("start=%s", start_by));
    void'($value$plusargs("pause=%d", pause));
    void'($value$plusargs("runs=%d", runs));
    void'($value$plusargs("expect_phase=%s", expect_phase));
    fault_macro = 0;
    void'($value$plusargs("fault_macro=%d", fault_macro));
    void'($value$plusargs("fault_addr=%d", victim_addr));
    void'($value$plusargs("fault_bit=%d", victim_bit));
    void'($value$plusargs("fault_aggr_addr=%d", aggressor_addr));
    void'($value$plusargs("fault_aggr_bit=%d", aggressor_bit));
    void'($value$plusargs("fault_value=%d", fault_value));
    void'($value$plusargs("fault_rising=%d", aggressor_rising));
    void'($value$plusargs("fault_state=%d", aggressor_state));
    void'($value$plusargs("fault_hold=%d", hold_cycles));
    fault_inert = $test$plusargs("fault_inert");
    if (!$value$plusargs("expect_detect=%d", expect_detect)) begin
      expect_detect = class_name != "none";
    end
    if (start_by != "pin" && start_by != "apb") $fatal(1, "bist_fault: +start=pin or +start=apb");
    if (fault_macro < 0 || fault_macro >= Macros) $fatal(1, "bist_fault: no macro %0d", fault_macro);
    if (victim_addr < 0 || victim_addr >= Words || aggressor_addr < 0 || aggressor_addr >= Words) begin
      $fatal(1, "bist_fault: address outside 0 to %0d", Words - 1);
    end

    fault_class = class_from_name(class_name);
    fault_path = macro_path(fault_macro);
    configured = 1'b1;
    $display("bist_fault: case %s fault %s macro %0d address %0d bit %0d aggressor %0d bit %0d%s",
             case_name, class_name, fault_macro, victim_addr, victim_bit, aggressor_addr,
             aggressor_bit, fault_inert ? " inert" : "");

    // Hold both resets, then check that every model registered
    repeat (16) @(posedge clk_core);
    find_macros();
    presetn = 1'b1;
    rst_core_n = 1'b1;
    repeat (16) @(posedge clk_core);
    checking = 1'b1;

    // Configure
    apb_read(AddrId, data);
    if (data !== 32'h5748_0011) fail($sformatf("id 0x%08h", data));
    if (pause >= 0) begin
      apb_write(AddrBistCfg, pause);
      apb_read(AddrBistCfg, data);
      if (data[15:0] !== 16'(pause)) fail($sformatf("bistcfg 0x%08h", data));
    end
    apb_write(AddrIrqEn, 32'h0000_0008);

    for (int run = 1; run <= runs; run++) begin
      run_bist(run);
    end
    finish();
  end

endmodule
