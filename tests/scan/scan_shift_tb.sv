// Scan shift bench
`timescale 1ns/1ps

module tb;
  localparam int Chains = 8;
  localparam realtime Period = 40.0;

  logic        clk_core = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        presetn = 1'b1;
  logic        s_axis_tvalid = 1'b0;
  logic [15:0] s_axis_tdata = '0;
  logic        evt_valid;
  logic [63:0] evt_data;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        test_mode = 1'b1;
  logic        test_scan_en = 1'b1;
  logic [7:0]  test_scan_in = '0;
  logic [7:0]  test_scan_out;
  logic        test_bist_start = 1'b0;
  logic        test_bist_done;
  logic        test_bist_fail;
  logic        clocks_run = 1'b1;

  windhover_bha dut (.*);

  // Run pclk a quarter period behind clk_core, so that a chain which steps
  // from a clk_core flop to a pclk flop comes out one bit short. Clearing
  // clocks_run holds both clocks low from their next edge on.
  always #(Period / 2) clk_core = clocks_run & ~clk_core;
  initial begin
    #(Period / 4);
    forever #(Period / 2) pclk = clocks_run & ~pclk;
  end

  // Shift a different LFSR sequence into each chain. The last ones_cycles
  // shifts, more than any chain holds, load ones, so that every chain ends
  // on a 1 when scan enable falls and a gate that follows the scan enable
  // shows on every port. The fill follows the chain report, so it has no
  // default.
  initial begin
    int cycles;
    int ones_cycles;
    logic [15:0] lfsr [Chains];

    cycles = 4096;
    void'($value$plusargs("shift_cycles=%d", cycles));
    if (!$value$plusargs("ones_cycles=%d", ones_cycles))
      $fatal(1, "scan_shift: no +ones_cycles given");
    for (int chain = 0; chain < Chains; chain++)
      lfsr[chain] = 16'hACE1 ^ (16'h1F35 * (chain + 1));
    $display("scan_shift: start chains=%0d cycles=%0d ones=%0d period=%0.1f", Chains, cycles, ones_cycles, Period);

    // Change the inputs well clear of both clock edges and sample just before clk_core rises
    #(Period / 8);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        test_scan_in[chain] = cycle < cycles - ones_cycles ? lfsr[chain][0] : 1'b1;
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5],
                       lfsr[chain][15:1]};
      end
      #(Period * 0.325);
      $display("scan_shift: cycle %0d in %b out %b", cycle, test_scan_in, test_scan_out);
      #(Period * 0.675);
    end
    $display("scan_shift: done cycles=%0d", cycles);

    // Stop both clocks after the last shift edge
    clocks_run = 1'b0;
    #(Period);
    $display("scan_shift: stopped scan_en=%b test_mode=%b out %b", test_scan_en, test_mode, test_scan_out);

    // Lower scan enable with test_mode still high
    test_scan_en = 1'b0;
    #(Period);
    $display("scan_shift: capture scan_en=%b test_mode=%b out %b", test_scan_en, test_mode, test_scan_out);
    $finish;
  end
endmodule
