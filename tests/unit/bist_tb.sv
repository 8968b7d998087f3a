// Memory BIST unit test

module bist_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.3475 clk = ~clk;

  logic        start_cmd = 1'b0;
  logic        test_bist_start = 1'b0;
  logic [15:0] pause = 16'd1;
  logic [9:0]  mem_busy;
  logic [9:0]  mem_error;
  logic        bist_stop;
  logic        bist_clear;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [31:0] bist_wdata;
  logic [31:0] bist_expect;
  logic        bist_compare;
  logic        busy;
  logic        done;
  logic        fail;
  logic [9:0]  fail_map;
  logic [8:0]  first_addr;
  logic [3:0]  first_macro;
  logic        done_pulse;

  whb_bist dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_scan_en    (1'b0),
    .start_cmd       (start_cmd),
    .test_bist_start (test_bist_start),
    .pause           (pause),
    .mem_busy        (mem_busy),
    .mem_error       (mem_error),
    .bist_stop       (bist_stop),
    .bist_clear      (bist_clear),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .bist_expect     (bist_expect),
    .bist_compare    (bist_compare),
    .busy            (busy),
    .done            (done),
    .fail            (fail),
    .fail_map        (fail_map),
    .first_addr      (first_addr),
    .first_macro     (first_macro),
    .done_pulse      (done_pulse)
  );

  // Functional users read until they see bist_stop, as the units do
  logic functional_user = 1'b0;
  logic functional_men = 1'b0;
  logic [9:0] macro_bist_en;
  logic [9:0] macro_access;

  for (genvar index = 0; index < 8; index++) begin : wide
    logic [31:0] rdata;

    whb_sram_512x32 u_memory (
      .clk          (clk),
      .rst_n        (rst_n),
      .men          (functional_men),
      .wen          (1'b0),
      .ren          (functional_men),
      .addr         (9'd0),
      .wdata        (32'd0),
      .rdata        (rdata),
      .bist_en      (bist_en),
      .bist_men     (bist_men),
      .bist_wen     (bist_wen),
      .bist_ren     (bist_ren),
      .bist_addr    (bist_addr),
      .bist_wdata   (bist_wdata),
      .bist_expect  (bist_expect),
      .bist_compare (bist_compare),
      .bist_error   (mem_error[index]),
      .busy         (mem_busy[index])
    );

    assign macro_bist_en[index] = u_memory.u_macro.A_BIST_EN;
    assign macro_access[index]  = u_memory.u_macro.A_MEN || u_memory.u_macro.A_BIST_MEN;
  end

  for (genvar index = 8; index < 10; index++) begin : narrow
    logic [15:0] rdata;

    whb_sram_512x16 u_memory (
      .clk          (clk),
      .rst_n        (rst_n),
      .men          (functional_men),
      .wen          (1'b0),
      .ren          (functional_men),
      .addr         (9'd0),
      .wdata        (16'd0),
      .rdata        (rdata),
      .bist_en      (bist_en),
      .bist_men     (bist_men),
      .bist_wen     (bist_wen),
      .bist_ren     (bist_ren),
      .bist_addr    (bist_addr),
      .bist_wdata   (bist_wdata[15:0]),
      .bist_expect  (bist_expect[15:0]),
      .bist_compare (bist_compare),
      .bist_error   (mem_error[index]),
      .busy         (mem_busy[index])
    );

    assign macro_bist_en[index] = u_memory.u_macro.A_BIST_EN;
    assign macro_access[index]  = u_memory.u_macro.A_MEN || u_memory.u_macro.A_BIST_MEN;
  end

  always @(posedge clk) begin
    functional_men <= functional_user && !bist_stop;
  end

  // No access in the cycle before or after A_BIST_EN changes
  int   errors = 0;
  logic [9:0] last_bist_en = '0;
  logic [9:0] last_access = '0;
  logic [9:0] change_pending = '0;

  always @(negedge clk) begin
    if (rst_n) begin
      for (int macro = 0; macro < 10; macro++) begin
        if (change_pending[macro] && macro_access[macro]) begin
          $error("macro %0d accessed in the cycle after A_BIST_EN changed", macro);
          errors++;
        end
        change_pending[macro] = 1'b0;
        if (macro_bist_en[macro] !== last_bist_en[macro]) begin
          if (last_access[macro]) begin
            $error("macro %0d accessed in the cycle before A_BIST_EN changed", macro);
            errors++;
          end
          change_pending[macro] = 1'b1;
        end
      end
      last_bist_en = macro_bist_en;
      last_access  = macro_access;
    end
  end

  // Count compares to see the whole march ran
  int compares = 0;
  always @(posedge clk) begin
    if (bist_compare) compares++;
  end

  task automatic run(input bit from_pin, output int cycles);
    cycles = 0;
    @(posedge clk);
    #1;
    if (from_pin) test_bist_start = 1'b1;
    else start_cmd = 1'b1;
    @(posedge clk);
    #1 start_cmd = 1'b0;
    while (!done_pulse) begin
      @(posedge clk);
      cycles++;
      if (cycles == 1000) begin
        #1;
        start_cmd = 1'b1;
        @(posedge clk);
        cycles++;
        #1 start_cmd = 1'b0;
      end
      if (cycles > 200000) begin
        $error("BIST run never ended");
        errors++;
        break;
      end
    end
    test_bist_start = 1'b0;
    @(posedge clk);
    #1;
  endtask

  int cycles;
  int expected_compares;

  initial begin
    $display("bist_tb: reset");
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // Reads 9 per address per background, then 2 in the retention test
    expected_compares = 512 * (6 * 5 + 2);

    $display("bist_tb: fault-free run from the command");
    #1 functional_user = 1'b1;
    run(1'b0, cycles);
    #1 functional_user = 1'b0;
    $display("bist_tb: run took %0d cycles with a pause of %0d, %0d compares", cycles, pause,
             compares);
    if (!done || fail || fail_map != 10'd0 || busy || bist_stop || bist_en) begin
      $error("fault-free run: done %b fail %b map %b busy %b", done, fail, fail_map, busy);
      errors++;
    end
    if (compares != expected_compares) begin
      $error("%0d compares, expected %0d", compares, expected_compares);
      errors++;
    end

    $display("bist_tb: run from the test pin with bit 5 of macro 3 stuck at 0");
    force wide[3].u_memory.dout[5] = 1'b0;
    pause = 16'd0;
    run(1'b1, cycles);
    release wide[3].u_memory.dout[5];
    $display("bist_tb: run took %0d cycles, map %b, first macro %0d, first address %0d", cycles,
             fail_map, first_macro, first_addr);
    if (!done || !fail || fail_map != 10'b00_0000_1000 || first_macro != 4'd3 || first_addr != 9'd0) begin
      $error("stuck-at run not reported as expected");
      errors++;
    end

    $display("bist_tb: fault-free run clears the result");
    compares = 0;
    run(1'b0, cycles);
    if (!done || fail || fail_map != 10'd0) begin
      $error("result not cleared by a new run");
      errors++;
    end

    if (errors != 0) begin
      $error("bist_tb: FAIL with %0d errors", errors);
    end else begin
      $display("bist_tb: PASS");
    end
    $finish;
  end

endmodule
