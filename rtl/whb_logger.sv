// Dwell record logger

module whb_logger (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_scan_en,

  input  logic        bnd_valid,
  input  logic        bnd_close,
  input  logic [39:0] dwell_start,
  input  logic [23:0] dwell_length,
  input  logic [11:0] dwell_power,

  input  logic        peak_valid,
  input  logic [19:0] peak_metric,
  input  logic [39:0] peak_time,
  input  logic [15:0] peak_freq,
  input  logic        peak_seen,

  input  logic        cmd_release,
  input  logic        cmd_flush,
  input  logic        drops_clear,

  input  logic        rec_req,
  input  logic [10:0] rec_addr,
  output logic        rec_ack,
  output logic [31:0] rec_rdata,

  output logic        sig_valid,
  output logic [15:0] sig_data,
  output logic        evt_drop_valid,
  output logic [63:0] evt_drop_data,

  output logic        read_held,
  output logic        read_bank,
  output logic [9:0]  read_count,
  output logic [9:0]  write_count,
  output logic        flush_pending,
  output logic [23:0] drops,
  output logic        bank_ready_pulse,
  output logic        drop_pulse,

  input  logic        bist_stop,
  input  logic        bist_clear,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  input  logic [31:0] bist_expect,
  input  logic        bist_compare,
  output logic [7:0]  sram_busy,
  output logic [7:0]  sram_bist_error
);

  // Closed dwell waiting for its peak

  logic [39:0] held_start;
  logic [23:0] held_length;
  logic [11:0] held_power;
  logic        held_clk;

  whb_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (bnd_valid && bnd_close),
    .test_enable (test_scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_start  <= dwell_start;
    held_length <= dwell_length;
    held_power  <= dwell_power;
  end

  // Record and signature

  logic [39:0] peak_offset;
  logic [23:0] peak_index;
  logic [11:0] metric_float;
  logic [11:0] length_float;
  logic [31:0] record_word [4];
  logic [15:0] signature;

  assign peak_offset = peak_time - held_start;

  // saturate the peak index
  always_comb begin
    if (peak_metric == 20'd0) begin
      peak_index = 24'd0;
    end else if (peak_offset[39:24] != 16'd0) begin
      peak_index = 24'hFFFFFF;
    end else begin
      peak_index = peak_offset[23:0];
    end
  end

  whb_float12 #(.WIDTH(20)) u_metric_float (
    .value  (peak_metric),
    .result (metric_float)
  );

  whb_float12 #(.WIDTH(24)) u_length_float (
    .value  (held_length),
    .result (length_float)
  );

  assign record_word[0] = held_start[31:0];
  assign record_word[1] = {held_length, held_start[39:32]};
  assign record_word[2] = {metric_float[7:0], peak_index};
  assign record_word[3] = {peak_freq, held_power, metric_float[11:8]};
  assign signature = {peak_seen, held_power[11:5], length_float[11:4]};

  // Bank decision

  logic        write_bank;
  logic        swap;
  logic        accept;
  logic        drop;
  logic        target_bank;
  logic [8:0]  write_index;
  logic [23:0] drops_base;
  logic [23:0] drops_next;

  // Hold the banks while BIST owns the memories, so that no bank under test
  // is handed over. Every record of that time is dropped, and its signature
  // is not sent.
  assign swap = !bist_stop && !read_held &&
                ((write_count == 10'd512) || (flush_pending && (write_count != 10'd0)));
  assign accept = peak_valid && !bist_stop && (swap || (write_count != 10'd512));
  assign drop = peak_valid && !accept;
  assign target_bank = swap ? !write_bank : write_bank;
  assign write_index = swap ? 9'd0 : write_count[8:0];
  assign read_bank = !write_bank;

  assign drops_base = drops_clear ? 24'd0 : drops;
  assign drops_next = (drop && !(&drops_base)) ? drops_base + 24'd1 : drops_base;

  // swap the banks and count records
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank       <= 1'b0;
      read_held        <= 1'b0;
      read_count       <= 10'd0;
      write_count      <= 10'd0;
      flush_pending    <= 1'b0;
      bank_ready_pulse <= 1'b0;
    end else if (bist_clear) begin
      write_bank       <= 1'b0;
      read_held        <= 1'b0;
      read_count       <= 10'd0;
      write_count      <= 10'd0;
      flush_pending    <= 1'b0;
      bank_ready_pulse <= 1'b0;
    end else if (swap) begin
      write_bank       <= !write_bank;
      read_held        <= 1'b1;
      read_count       <= write_count;
      write_count      <= 10'(accept);
      flush_pending    <= 1'b0;
      bank_ready_pulse <= 1'b1;
    end else begin
      write_count      <= write_count + 10'(accept);
      bank_ready_pulse <= 1'b0;
      if (cmd_release) begin
        read_held <= 1'b0;
      end
      if (cmd_flush) begin
        flush_pending <= 1'b1;
      end
    end
  end

  // Drops, events and signatures

  // count drops and send pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drops          <= 24'd0;
      drop_pulse     <= 1'b0;
      evt_drop_valid <= 1'b0;
      sig_valid      <= 1'b0;
    end else begin
      drops          <= drops_next;
      drop_pulse     <= drop;
      evt_drop_valid <= drop;
      sig_valid      <= peak_valid && !bist_stop;
    end
  end

  // capture event and signature fields
  logic drop_clk;
  logic signature_clk;

  whb_clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (drop),
    .test_enable (test_scan_en),
    .gated_clk   (drop_clk)
  );

  whb_clock_gate u_signature_gate (
    .clk         (clk),
    .enable      (peak_valid),
    .test_enable (test_scan_en),
    .gated_clk   (signature_clk)
  );

  always_ff @(posedge drop_clk) begin
    evt_drop_data <= {4'd3, drops_next[19:0], held_start};
  end

  always_ff @(posedge signature_clk) begin
    sig_data <= signature;
  end

  // Record window reads

  logic        read_issue;
  logic [2:0]  read_stage;
  logic [2:0]  read_macro;
  logic        read_withdrawn;
  logic [31:0] macro_rdata [8];

  // Hold a read back in a swap cycle, because the record of that cycle may go
  // to the bank that the read would select.
  assign read_issue = rec_req && !rec_ack && !bist_stop && !swap && (read_stage == 3'd0);

  // follow the read to its data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage     <= 3'd0;
      read_macro     <= 3'd0;
      read_withdrawn <= 1'b0;
      rec_ack        <= 1'b0;
    end else begin
      read_stage <= {read_stage[1:0], read_issue};
      if (read_issue) begin
        read_macro     <= {read_bank, rec_addr[1:0]};
        read_withdrawn <= 1'b0;
      end else if (!rec_req) begin
        read_withdrawn <= 1'b1;
      end
      rec_ack <= read_stage[2] && rec_req && !read_withdrawn;
    end
  end

  // select the answering macro
  logic answer_clk;

  whb_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (read_stage[2]),
    .test_enable (test_scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    rec_rdata <= macro_rdata[read_macro];
  end

  // Record memories, word k of bank b in macro 4b + k

  for (genvar macro = 0; macro < 8; macro++) begin : g_memory
    localparam logic BANK = 1'(macro / 4);
    localparam int WORD = macro % 4;

    logic write_here;
    logic read_here;

    assign write_here = accept && (target_bank == BANK);
    assign read_here = read_issue && ({read_bank, rec_addr[1:0]} == 3'(macro));

    whb_sram_512x32 u_sram (
      .clk          (clk),
      .rst_n        (rst_n),
      .men          (write_here || read_here),
      .wen          (write_here),
      .ren          (read_here),
      .addr         (write_here ? write_index : rec_addr[10:2]),
      .wdata        (record_word[WORD]),
      .rdata        (macro_rdata[macro]),
      .bist_en      (bist_en),
      .bist_men     (bist_men),
      .bist_wen     (bist_wen),
      .bist_ren     (bist_ren),
      .bist_addr    (bist_addr),
      .bist_wdata   (bist_wdata),
      .bist_expect  (bist_expect),
      .bist_compare (bist_compare),
      .bist_error   (sram_bist_error[macro]),
      .busy         (sram_busy[macro])
    );
  end

endmodule
