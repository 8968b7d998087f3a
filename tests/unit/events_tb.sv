// Event arbiter unit test

module events_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        early_rst_n = 1'b0;
  logic        det_valid = 1'b0;
  logic [63:0] det_data = '0;
  logic        dwell_valid = 1'b0;
  logic [63:0] dwell_data = '0;
  logic        drop_valid = 1'b0;
  logic [63:0] drop_data = '0;
  logic        period_valid = 1'b0;
  logic [63:0] period_data = '0;
  logic        evt_valid;
  logic [63:0] evt_data;
  logic [15:0] lost_count;
  logic        overflow_pulse;

  whb_events dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .early_rst_n      (early_rst_n),
    .det_valid        (det_valid),
    .det_data         (det_data),
    .evt_dwell_valid  (dwell_valid),
    .evt_dwell_data   (dwell_data),
    .evt_drop_valid   (drop_valid),
    .evt_drop_data    (drop_data),
    .evt_period_valid (period_valid),
    .evt_period_data  (period_data),
    .evt_valid        (evt_valid),
    .evt_data         (evt_data),
    .lost_count       (lost_count),
    .overflow_pulse   (overflow_pulse)
  );

  always #4 clk = ~clk;

  // Reference model state
  logic [63:0] model_queue [$];
  logic        model_slot_valid = 1'b0;
  logic [63:0] model_slot_data;
  logic        expect_valid = 1'b0;
  logic [63:0] expect_data = '0;
  int          model_lost = 0;
  int          model_lost_since = 0;
  int          errors = 0;
  int          events_seen = 0;
  int          detects_seen = 0;
  int          overflows_seen = 0;
  int          lost_events = 0;

  // Step the model on every edge out of reset
  always @(posedge clk) begin
    if (early_rst_n && rst_n) begin
      automatic int room = 8 - model_queue.size();
      automatic int accepted = 0;
      automatic logic [63:0] offers [$];
      automatic int lost_now = 0;

      // Check the bus against the last prediction
      if (evt_valid !== expect_valid || (expect_valid && evt_data !== expect_data)) begin
        $error("bus mismatch at %0t: got %b %h, expected %b %h", $time, evt_valid, evt_data,
               expect_valid, expect_data);
        errors++;
      end
      if (!evt_valid && evt_data !== 64'd0) begin
        $error("idle bus carries data %h", evt_data);
        errors++;
      end
      if (evt_valid) begin
        events_seen++;
        if (evt_data[63:60] == 4'h2) begin
          detects_seen++;
        end
        if (evt_data[63:60] == 4'h6) begin
          overflows_seen++;
        end
      end

      // Predict the next bus value
      if (model_slot_valid) begin
        expect_valid = 1'b1;
        expect_data  = model_slot_data;
      end else if (model_queue.size() != 0) begin
        expect_valid = 1'b1;
        expect_data  = model_queue.pop_front();
      end else begin
        expect_valid = 1'b0;
        expect_data  = '0;
      end

      // Offer the sources in order
      if (dwell_valid) offers.push_back(dwell_data);
      if (drop_valid) offers.push_back(drop_data);
      if (period_valid) offers.push_back(period_data);
      foreach (offers[index]) begin
        if (accepted < room) begin
          model_queue.push_back(offers[index]);
          accepted++;
        end else begin
          lost_now++;
        end
      end
      if (lost_now == 0 && model_lost_since != 0 && accepted < room) begin
        model_queue.push_back({4'h6, 44'd0, 16'(model_lost_since)});
        model_lost_since = 0;
      end
      model_lost       = model_lost + lost_now > 65535 ? 65535 : model_lost + lost_now;
      model_lost_since = model_lost_since + lost_now > 65535 ? 65535 : model_lost_since + lost_now;
      lost_events      += lost_now;
      model_slot_valid = det_valid;
      model_slot_data  = det_data;
    end
  end

  // Check the loss counter one edge later
  always @(negedge clk) begin
    if (rst_n && lost_count !== 16'(model_lost)) begin
      $error("lost_count %0d, expected %0d", lost_count, model_lost);
      errors++;
    end
  end

  task automatic idle_inputs();
    det_valid    = 1'b0;
    dwell_valid  = 1'b0;
    drop_valid   = 1'b0;
    period_valid = 1'b0;
  endtask

  int serial = 0;

  function automatic logic [63:0] make_event(input logic [3:0] kind);
    serial++;
    return {kind, 28'd0, 32'(serial)};
  endfunction

  initial begin
    $display("events_tb: reset");
    repeat (3) @(posedge clk);
    #1 early_rst_n = 1'b1;
    @(posedge clk);
    #1 rst_n = 1'b1;

    // Same-cycle order and detection priority
    $display("events_tb: ordering and detection priority");
    @(posedge clk);
    #1;
    dwell_valid  = 1'b1;
    dwell_data   = make_event(4'h1);
    drop_valid   = 1'b1;
    drop_data    = make_event(4'h3);
    period_valid = 1'b1;
    period_data  = make_event(4'h4);
    det_valid    = 1'b1;
    det_data     = make_event(4'h2);
    @(posedge clk);
    #1;
    idle_inputs();
    det_valid = 1'b1;
    det_data  = make_event(4'h2);
    @(posedge clk);
    #1 idle_inputs();
    repeat (10) @(posedge clk);

    // Fill the queue while detections hold the bus
    $display("events_tb: overflow");
    for (int cycle = 0; cycle < 8; cycle++) begin
      #1;
      det_valid    = 1'b1;
      det_data     = make_event(4'h2);
      dwell_valid  = 1'b1;
      dwell_data   = make_event(4'h1);
      period_valid = cycle[0];
      period_data  = make_event(4'h4);
      @(posedge clk);
    end
    #1 idle_inputs();
    repeat (20) @(posedge clk);

    // Random traffic
    $display("events_tb: random traffic");
    for (int cycle = 0; cycle < 20000; cycle++) begin
      #1;
      det_valid    = ($urandom % 100) < 30;
      det_data     = make_event(4'h2);
      dwell_valid  = ($urandom % 100) < 25;
      dwell_data   = make_event(4'h1);
      drop_valid   = ($urandom % 100) < 20;
      drop_data    = make_event(4'h3);
      period_valid = ($urandom % 100) < 15;
      period_data  = {4'h4, 28'd0, 32'(serial)};
      @(posedge clk);
    end
    #1 idle_inputs();
    repeat (20) @(posedge clk);

    // Reset clears the bus on an edge
    $display("events_tb: reset during traffic");
    #1;
    dwell_valid = 1'b1;
    dwell_data  = make_event(4'h1);
    @(posedge clk);
    #1 idle_inputs();
    early_rst_n = 1'b0;
    @(posedge clk);
    #1;
    if (evt_valid !== 1'b0 || evt_data !== 64'd0) begin
      $error("bus not cleared by early reset");
      errors++;
    end
    rst_n = 1'b0;
    repeat (2) @(posedge clk);

    $display("events_tb: %0d events, %0d detections, %0d overflow events, %0d lost",
             events_seen, detects_seen, overflows_seen, lost_events);
    if (overflows_seen == 0 || lost_events == 0) begin
      $error("overflow path not exercised");
      errors++;
    end
    if (errors != 0) begin
      $error("events_tb: FAIL with %0d errors", errors);
    end else begin
      $display("events_tb: PASS");
    end
    $finish;
  end

endmodule
