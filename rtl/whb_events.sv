// Event bus arbiter

module whb_events (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        early_rst_n,
  input  logic        test_scan_en,
  input  logic        det_valid,
  input  logic [63:0] det_data,
  input  logic        evt_dwell_valid,
  input  logic [63:0] evt_dwell_data,
  input  logic        evt_drop_valid,
  input  logic [63:0] evt_drop_data,
  input  logic        evt_period_valid,
  input  logic [63:0] evt_period_data,
  output logic        evt_valid,
  output logic [63:0] evt_data,
  output logic [15:0] lost_count,
  output logic        overflow_pulse
);

  localparam int DEPTH = 8;

  // Detection slot
  logic        slot_valid;
  logic [63:0] slot_data;

  always_ff @(posedge clk) begin
    if (!early_rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= det_valid;
    end
  end

  always_ff @(posedge clk) begin
    slot_data <= det_data;
  end

  // Queue state, kept as one register per entry because every entry has
  // its own clock
  logic [DEPTH-1:0][63:0] entry;
  logic [2:0]  read_ptr;
  logic [2:0]  write_ptr;
  logic [3:0]  count;
  logic [15:0] lost_since;

  // Offer the sources in their fixed order
  logic [3:0]  offer;
  logic [63:0] offer_data [4];

  assign offer[0]      = evt_dwell_valid;
  assign offer[1]      = evt_drop_valid;
  assign offer[2]      = evt_period_valid;
  assign offer[3]      = lost_since != 16'd0;
  assign offer_data[0] = evt_dwell_data;
  assign offer_data[1] = evt_drop_data;
  assign offer_data[2] = evt_period_data;
  assign offer_data[3] = {4'h6, 44'd0, lost_since};

  // Accept in order while room is left
  logic [3:0] room;
  logic [3:0] accept;
  logic [2:0] slot_index [4];
  logic [2:0] accepted;
  logic [1:0] lost_now;

  assign room = 4'(DEPTH) - count;

  always_comb begin
    accepted = '0;
    lost_now = '0;
    for (int source = 0; source < 4; source++) begin
      slot_index[source] = write_ptr + accepted;
      accept[source]     = 1'b0;
      if (offer[source]) begin
        if ({1'b0, accepted} < room) begin
          accept[source] = 1'b1;
          accepted       = accepted + 3'd1;
        end else if (source < 3) begin
          lost_now = lost_now + 2'd1;
        end
      end
    end
  end

  // Release the head when the slot is free
  logic pop;

  assign pop = !slot_valid && count != 4'd0;

  // Store accepted events, each entry on its own gated clock. The accepted
  // sources take consecutive slots, so at most one of them hits an entry and
  // the data can be ORed instead of chained by priority.
  logic [DEPTH-1:0] entry_write;
  logic [63:0]      entry_data [DEPTH];

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      entry_write[k] = 1'b0;
      entry_data[k]  = '0;
      for (int source = 0; source < 4; source++) begin
        if (accept[source] && slot_index[source] == 3'(k)) begin
          entry_write[k] = 1'b1;
          entry_data[k]  = entry_data[k] | offer_data[source];
        end
      end
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic entry_clk;

    whb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[k]),
      .test_enable (test_scan_en),
      .gated_clk   (entry_clk)
    );

    logic [63:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= entry_data[k];
    end

    assign entry[k] = stored;
  end

  // Form every saturated loss count ahead of the accept chain
  // The sums for one to three losses are built from the registers alone and
  // only selected by the loss count, which arrives late from the accept chain.
  // An accepted OVERFLOW event and a loss never fall in one cycle, since the
  // sources before it take the room first.
  logic [16:0] lost_count_sum [4];
  logic [16:0] lost_since_sum [4];
  logic [15:0] lost_count_next [4];
  logic [15:0] lost_since_next [4];

  always_comb begin
    for (int losses = 0; losses < 4; losses++) begin
      lost_count_sum[losses]  = {1'b0, lost_count} + 17'(losses);
      lost_since_sum[losses]  = {1'b0, lost_since} + 17'(losses);
      lost_count_next[losses] = lost_count_sum[losses][16] ? 16'hFFFF : lost_count_sum[losses][15:0];
      lost_since_next[losses] = lost_since_sum[losses][16] ? 16'hFFFF : lost_since_sum[losses][15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr       <= '0;
      write_ptr      <= '0;
      count          <= '0;
      lost_count     <= '0;
      lost_since     <= '0;
      overflow_pulse <= 1'b0;
    end else begin
      write_ptr      <= write_ptr + accepted;
      read_ptr       <= read_ptr + 3'(pop);
      count          <= count + 4'(accepted) - 4'(pop);
      lost_count     <= lost_count_next[lost_now];
      lost_since     <= accept[3] ? 16'd0 : lost_since_next[lost_now];
      overflow_pulse <= lost_now != 2'd0;
    end
  end

  // Launch one event per cycle, the detection first
  always_ff @(posedge clk) begin
    if (!early_rst_n) begin
      evt_valid <= 1'b0;
      evt_data  <= '0;
    end else if (slot_valid) begin
      evt_valid <= 1'b1;
      evt_data  <= slot_data;
    end else if (count != 4'd0) begin
      evt_valid <= 1'b1;
      evt_data  <= entry[read_ptr];
    end else begin
      evt_valid <= 1'b0;
      evt_data  <= '0;
    end
  end

endmodule
