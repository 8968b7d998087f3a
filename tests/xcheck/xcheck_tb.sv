// Four-state reset check
`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime CorePeriod = 8.695;
  localparam realtime ApbPeriod = 20.0;
  localparam int CoreResetCycles = 8;
  localparam int CoreResetApbCycles = 3;
  localparam int ApbResetCycles = 3;
  localparam int ApbResetCoreCycles = 3;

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
  logic [7:0]  test_scan_in = 8'h5A;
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

  string case_name = "unnamed";
  string x_input = "";
  bit    netlist;
  string failures[$];
  bit    checking;
  bit    stream;
  int    unknowns;
  int    reads;
  int    core_edges;
  int    apb_edges;

  function automatic void fail(string reason);
    failures.push_back(reason);
    $display("xcheck: check failed: %s", reason);
  endfunction

  task automatic finish();
    $display("xcheck: test_scan_out is %b at the end", test_scan_out);
    $display("xcheck: %0d register reads, %0d unknown samples", reads, unknowns);
    if (failures.size() == 0) begin
      $display("xcheck: RESULT PASS case=%s", case_name);
    end else begin
      $fatal(1, "xcheck: RESULT FAIL case=%s checks=%0d reason=%s", case_name, failures.size(),
             failures[0]);
    end
    $finish;
  endtask

  function automatic void sample(string name, logic [63:0] value, bit unknown);
    if (!checking || !unknown) return;
    unknowns++;
    if (unknowns <= 10) begin
      $display("xcheck: %s is %h at %0.3f ns", name, value, $realtime);
    end
    if (unknowns == 1) fail($sformatf("unknown_output_%s", name));
  endfunction

  // Check the outputs on every edge of their own clock. test_scan_out is
  // checked on the netlist too, where test_mode low holds it at 0.
  always @(posedge clk_core) begin
    core_edges++;
    sample("evt_valid", 64'(evt_valid), $isunknown(evt_valid));
    sample("evt_data", evt_data, $isunknown(evt_data));
    sample("test_bist_done", 64'(test_bist_done), $isunknown(test_bist_done));
    sample("test_bist_fail", 64'(test_bist_fail), $isunknown(test_bist_fail));
    sample("test_scan_out", 64'(test_scan_out), $isunknown(test_scan_out));
  end

  always @(posedge pclk) begin
    apb_edges++;
    sample("apb_pready", 64'(apb_pready), $isunknown(apb_pready));
    sample("apb_pslverr", 64'(apb_pslverr), $isunknown(apb_pslverr));
    sample("irq", 64'(irq), $isunknown(irq));
    if (apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1) begin
      sample("apb_prdata", 64'(apb_prdata), $isunknown(apb_prdata));
    end
  end

  // Count events and interrupts
  int events;
  int irq_rises;
  logic irq_last;

  int events_by_type[16];

  always @(posedge clk_core) begin
    if (checking && evt_valid === 1'b1) begin
      events++;
      if (!$isunknown(evt_data[63:60])) events_by_type[evt_data[63:60]]++;
    end
  end

  always @(posedge pclk) begin
    if (checking && irq === 1'b1 && irq_last === 1'b0) irq_rises++;
    irq_last = irq;
  end

  // Stream known random samples, stepping the power every 700 symbols so
  // that dwells close and records are written
  int symbols;

  always @(posedge clk_core) begin
    logic [7:0] i_part;
    logic [7:0] q_part;
    #1;
    if (stream) begin
      s_axis_tvalid = $urandom_range(0, 3) != 0;
      if (s_axis_tvalid) symbols++;
      i_part = 8'($urandom);
      q_part = 8'($urandom);
      if ((symbols / 700) % 2 == 1) begin
        i_part = 8'($signed(i_part) >>> 4);
        q_part = 8'($signed(q_part) >>> 4);
      end
      s_axis_tdata = x_input == "s_axis_tdata" ? 'x : {q_part, i_part};
    end else begin
      s_axis_tvalid = 1'b0;
    end
  end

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
    apb_pwdata = write && x_input == "apb_pwdata" ? 'x : wdata;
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
    apb_pwdata = '0;
  endtask

  task automatic apb_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    apb_transfer(1'b1, addr, data, unused, error);
  endtask

  task automatic apb_read(logic [15:0] addr, output logic [31:0] data, output logic error);
    apb_transfer(1'b0, addr, '0, data, error);
    reads++;
  endtask

  // Read every register and REF word, and one unmapped address
  task automatic read_registers();
    logic [31:0] data;
    logic        error;

    for (int word = 0; word < 16; word++) begin
      apb_read(16'(4 * word), data, error);
      if (error !== 1'b0) fail($sformatf("pslverr at 0x%04h", 4 * word));
    end
    for (int word = 0; word < 17; word++) begin
      apb_read(16'h0100 + 16'(4 * word), data, error);
    end
    apb_read(16'h0200, data, error);
    if (error !== 1'b1) fail("unmapped read without pslverr");
  endtask

  // Hold a reset for its minimum length, counted in edges of both clocks
  task automatic hold_core_reset();
    int core_start;
    int apb_start;
    @(posedge clk_core);
    #1;
    rst_core_n = 1'b0;
    core_start = core_edges;
    apb_start = apb_edges;
    wait (core_edges - core_start >= CoreResetCycles && apb_edges - apb_start >= CoreResetApbCycles);
    #1;
    rst_core_n = 1'b1;
  endtask

  task automatic hold_apb_reset();
    int core_start;
    int apb_start;
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    core_start = core_edges;
    apb_start = apb_edges;
    wait (apb_edges - apb_start >= ApbResetCycles && core_edges - core_start >= ApbResetCoreCycles);
    #1;
    presetn = 1'b1;
  endtask

  initial begin
    logic [31:0] data;
    logic        error;
    int          core_released;
    int          apb_released;
    bit          started_unknown;

    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("x_input=%s", x_input));
    netlist = $test$plusargs("netlist");
    if (x_input != "" && x_input != "apb_pwdata" && x_input != "s_axis_tdata") begin
      $fatal(1, "xcheck: +x_input takes apb_pwdata or s_axis_tdata");
    end
    $display("xcheck: case %s, unknown input '%s'", case_name, x_input);

    // The simulation must start from unknown state, or the check proves nothing
    #1;
    started_unknown = $isunknown({evt_valid, evt_data});
    $display("xcheck: event bus at 1 ns is %0s", started_unknown ? "unknown" : "known");
    if (!started_unknown) fail("not_four_state: the event bus was known before any reset");

    // Release both resets at their minimum lengths from power-up
    fork
      begin
        wait (core_edges >= CoreResetCycles && apb_edges >= CoreResetApbCycles);
        #1;
        rst_core_n = 1'b1;
        core_released = core_edges;
      end
      begin
        wait (apb_edges >= ApbResetCycles && core_edges >= ApbResetCoreCycles);
        #1;
        presetn = 1'b1;
        apb_released = apb_edges;
      end
    join
    checking = 1'b1;
    $display("xcheck: rst_core_n released after %0d clk_core edges, presetn after %0d pclk edges",
             core_released, apb_released);

    // Idle, then read every register
    repeat (20) @(posedge clk_core);
    read_registers();

    // Run the datapath on random samples
    stream = 1'b1;
    apb_write(16'h0018, 32'h0000_1000);
    apb_write(16'h0014, 32'h0000_001F);
    apb_write(16'h0004, 32'h0000_0003);
    repeat (3000) @(posedge clk_core);
    apb_write(16'h0008, 32'h0000_0001);
    repeat (3000) @(posedge clk_core);
    read_registers();
    apb_read(16'h0010, data, error);
    $display("xcheck: datapath ran 6000 cycles, %0d events (DWELL %0d, DETECT %0d, NO_PERIOD %0d), %0d interrupts, IRQ_ST 0x%08h",
             events, events_by_type[1], events_by_type[2], events_by_type[5], irq_rises, data);

    // Hand the written records over and read the first one back
    apb_write(16'h0008, 32'h0000_0002);
    repeat (20) @(posedge clk_core);
    apb_read(16'h0028, data, error);
    $display("xcheck: RDCOUNT %0d after the flush", data[9:0]);
    if (data[9:0] == 0) fail("no records to read");
    for (int word = 0; word < 4; word++) begin
      apb_read(16'h4000 + 16'(4 * word), data, error);
      $display("xcheck: record 0 word %0d is 0x%08h", word, data);
    end

    // Reset the core alone, then the APB side alone
    hold_core_reset();
    repeat (20) @(posedge clk_core);
    read_registers();
    $display("xcheck: core reset alone done");
    hold_apb_reset();
    repeat (20) @(posedge clk_core);
    read_registers();
    $display("xcheck: APB reset alone done");

    stream = 1'b0;
    repeat (20) @(posedge clk_core);
    finish();
  end

endmodule
