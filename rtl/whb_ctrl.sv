// Sample input and register map

module whb_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_scan_en,

  input  logic        s_axis_tvalid,
  input  logic [15:0] s_axis_tdata,
  output logic        smp_valid,
  output logic [7:0]  smp_i,
  output logic [7:0]  smp_q,
  output logic [39:0] smp_time,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  output logic        enable,
  output logic        corr_enable,
  output logic [19:0] threshold,
  output logic [2:0]  shift,
  output logic [15:0] tolerance,
  output logic [15:0] min_pairs,
  output logic [15:0] pause,
  output logic        cmd_search_start,
  output logic        cmd_flush,
  output logic        cmd_release,
  output logic        cmd_bist_start,
  output logic        drops_clear,

  output logic        ref_we,
  output logic [4:0]  ref_addr,
  output logic [31:0] ref_wdata,
  input  logic [31:0] ref_rdata,

  output logic        rec_req,
  output logic [10:0] rec_addr,
  input  logic        rec_ack,
  input  logic [31:0] rec_rdata,
  output logic        win_req,
  output logic        win_sel,
  output logic [8:0]  win_addr,
  input  logic        win_ack,
  input  logic [15:0] win_rdata,

  input  logic        search_busy,
  input  logic        schedule_valid,
  input  logic [9:0]  result_period,
  input  logic        result_found,
  input  logic        result_done,
  input  logic        read_held,
  input  logic        read_bank,
  input  logic [9:0]  read_count,
  input  logic [9:0]  write_count,
  input  logic        flush_pending,
  input  logic [23:0] drops,
  input  logic [15:0] lost_count,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [9:0]  bist_fail_map,
  input  logic [8:0]  bist_first_addr,
  input  logic [3:0]  bist_first_macro,

  input  logic        bank_ready_pulse,
  input  logic        drop_pulse,
  input  logic        search_done_pulse,
  input  logic        bist_done_pulse,
  input  logic        overflow_pulse,
  output logic        irq_core
);

  // ID fields: design code, major revision, base-layer revision and metal
  // revision. The metal revision bits come from tie cells that a metal-only
  // change can reconnect.
  localparam logic [15:0] ID_DESIGN = 16'h5748;
  localparam logic [7:0]  ID_MAJOR = 8'h00;
  localparam logic [3:0]  ID_BASE_REVISION = 4'h1;
  localparam logic [3:0]  ID_METAL_REVISION = 4'h1;

  logic [3:0] metal_revision;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_revision
    whb_revision_bit #(
      .VALUE(ID_METAL_REVISION[bit_index])
    ) u_bit (
      .bit_out(metal_revision[bit_index])
    );
  end

  // Register the samples at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_time  <= '0;
    end else begin
      smp_valid <= s_axis_tvalid;
      smp_time  <= smp_time + 40'(smp_valid);
    end
  end

  always_ff @(posedge clk) begin
    smp_i <= s_axis_tdata[7:0];
    smp_q <= s_axis_tdata[15:8];
  end

  // Decode the address
  logic [13:0] word;
  logic        sel_id;
  logic        sel_ctrl;
  logic        sel_command;
  logic        sel_status;
  logic        sel_irq_st;
  logic        sel_irq_en;
  logic        sel_thresh;
  logic        sel_detcfg;
  logic        sel_srchcfg;
  logic        sel_result;
  logic        sel_rdcount;
  logic        sel_wrcount;
  logic        sel_drops;
  logic        sel_evtlost;
  logic        sel_bistcfg;
  logic        sel_bistst;
  logic        sel_ref;
  logic        sel_records;
  logic        sel_sigs;
  logic        sel_sched;
  logic        mapped;

  assign word        = reg_addr[15:2];
  assign sel_id      = word == 14'h0000;
  assign sel_ctrl    = word == 14'h0001;
  assign sel_command = word == 14'h0002;
  assign sel_status  = word == 14'h0003;
  assign sel_irq_st  = word == 14'h0004;
  assign sel_irq_en  = word == 14'h0005;
  assign sel_thresh  = word == 14'h0006;
  assign sel_detcfg  = word == 14'h0007;
  assign sel_srchcfg = word == 14'h0008;
  assign sel_result  = word == 14'h0009;
  assign sel_rdcount = word == 14'h000A;
  assign sel_wrcount = word == 14'h000B;
  assign sel_drops   = word == 14'h000C;
  assign sel_evtlost = word == 14'h000D;
  assign sel_bistcfg = word == 14'h000E;
  assign sel_bistst  = word == 14'h000F;
  assign sel_ref     = word >= 14'h0040 && word <= 14'h0050;
  assign sel_records = reg_addr[15:13] == 3'b010;
  assign sel_sigs    = reg_addr[15:11] == 5'b10000;
  assign sel_sched   = reg_addr[15:11] == 5'b10001;
  assign mapped      = word < 14'h0010 || sel_ref || sel_records || sel_sigs || sel_sched;

  // Configuration registers
  logic [4:0]  irq_status;
  logic [4:0]  irq_enable;
  logic [2:0]  detcfg;
  logic [15:0] min_pairs_field;
  logic        contents_lost;

  // Track the access
  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    REF_WAIT,
    REF_READ,
    WINDOW,
    FINISH
  } state_t;

  state_t state;
  logic   local_write;
  logic   clear_irq;

  assign local_write = state == DECODE && reg_req && reg_write;
  assign clear_irq   = local_write && sel_irq_st;

  // Clock the configuration bank only for a register write. The gate also
  // opens in reset, so the bank takes its reset values even in a simulator
  // that sees no falling edge on rst_n.
  logic bank_clk;

  whb_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (local_write || !rst_n),
    .test_enable (test_scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable          <= 1'b0;
      corr_enable     <= 1'b0;
      threshold       <= 20'h10000;
      detcfg          <= 3'd2;
      tolerance       <= 16'd0;
      min_pairs_field <= 16'd16;
      pause           <= 16'd1;
      irq_enable      <= '0;
    end else begin
      if (sel_ctrl) begin
        enable      <= reg_wdata[0];
        corr_enable <= reg_wdata[1];
      end
      if (sel_irq_en) begin
        irq_enable <= reg_wdata[4:0];
      end
      if (sel_thresh) begin
        threshold <= reg_wdata[19:0];
      end
      if (sel_detcfg) begin
        detcfg <= reg_wdata[2:0];
      end
      if (sel_srchcfg) begin
        tolerance       <= reg_wdata[15:0];
        min_pairs_field <= reg_wdata[31:16];
      end
      if (sel_bistcfg) begin
        pause <= reg_wdata[15:0];
      end
    end
  end

  // Hand the units a zero field as one, as the register map defines
  assign shift     = detcfg == 3'd0 ? 3'd1 : detcfg;
  assign min_pairs = min_pairs_field == 16'd0 ? 16'd1 : min_pairs_field;

  // Command pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_search_start <= 1'b0;
      cmd_flush        <= 1'b0;
      cmd_release      <= 1'b0;
      cmd_bist_start   <= 1'b0;
      drops_clear      <= 1'b0;
    end else begin
      cmd_search_start <= local_write && sel_command && reg_wdata[0];
      cmd_flush        <= local_write && sel_command && reg_wdata[1];
      cmd_release      <= local_write && sel_command && reg_wdata[2];
      cmd_bist_start   <= local_write && sel_command && reg_wdata[3];
      drops_clear      <= local_write && sel_drops;
    end
  end

  // Interrupt status, where a new event wins over a clear
  logic [4:0] irq_set;

  assign irq_set = {overflow_pulse, bist_done_pulse, search_done_pulse, drop_pulse, bank_ready_pulse};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status    <= '0;
      contents_lost <= 1'b0;
      irq_core      <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~(clear_irq ? reg_wdata[4:0] : 5'd0)) | irq_set;
      if (bist_done_pulse) begin
        contents_lost <= 1'b1;
      end else if (local_write && sel_command && reg_wdata[4]) begin
        contents_lost <= 1'b0;
      end
      irq_core <= |(irq_status & irq_enable);
    end
  end

  // Read the local registers
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = '0;
    case (1'b1)
      sel_id:      local_rdata = {ID_DESIGN, ID_MAJOR, ID_BASE_REVISION, metal_revision};
      sel_ctrl:    local_rdata = {30'd0, corr_enable, enable};
      sel_status:  local_rdata = {23'd0, flush_pending, contents_lost, bist_fail, bist_done,
                                  bist_busy, read_bank, read_held, schedule_valid, search_busy};
      sel_irq_st:  local_rdata = {27'd0, irq_status};
      sel_irq_en:  local_rdata = {27'd0, irq_enable};
      sel_thresh:  local_rdata = {12'd0, threshold};
      sel_detcfg:  local_rdata = {29'd0, detcfg};
      sel_srchcfg: local_rdata = {min_pairs_field, tolerance};
      sel_result:  local_rdata = {14'd0, result_done, result_found, 6'd0, result_period};
      sel_rdcount: local_rdata = {22'd0, read_count};
      sel_wrcount: local_rdata = {22'd0, write_count};
      sel_drops:   local_rdata = {8'd0, drops};
      sel_evtlost: local_rdata = {16'd0, lost_count};
      sel_bistcfg: local_rdata = {16'd0, pause};
      sel_bistst:  local_rdata = {bist_busy, bist_done, 7'd0, bist_first_macro,
                                  bist_first_addr, bist_fail_map};
      default:     local_rdata = '0;
    endcase
  end

  // Run the access, dropping it whenever the request falls
  logic window_read;

  assign window_read = !reg_write && (sel_records || sel_sigs || sel_sched);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      reg_ack <= 1'b0;
      ref_we  <= 1'b0;
      rec_req <= 1'b0;
      win_req <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      ref_we  <= 1'b0;
      if (!reg_req) begin
        state   <= IDLE;
        rec_req <= 1'b0;
        win_req <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            state <= DECODE;
          end
          DECODE: begin
            if (!mapped || (window_read && bist_busy)) begin
              reg_ack <= 1'b1;
              state   <= FINISH;
            end else if (sel_ref) begin
              ref_we <= reg_write;
              if (reg_write) begin
                reg_ack <= 1'b1;
                state   <= FINISH;
              end else begin
                state <= REF_WAIT;
              end
            end else if (window_read) begin
              rec_req <= sel_records;
              win_req <= !sel_records;
              state   <= WINDOW;
            end else begin
              reg_ack <= 1'b1;
              state   <= FINISH;
            end
          end
          REF_WAIT: begin
            state <= REF_READ;
          end
          REF_READ: begin
            reg_ack <= 1'b1;
            state   <= FINISH;
          end
          WINDOW: begin
            if (bist_busy || rec_ack || win_ack) begin
              reg_ack <= 1'b1;
              rec_req <= 1'b0;
              win_req <= 1'b0;
              state   <= FINISH;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Hold the window and reference addresses
  logic decode_clk;

  whb_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (state == DECODE),
    .test_enable (test_scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    ref_addr  <= 5'(word - 14'h0040);
    ref_wdata <= reg_wdata;
    rec_addr  <= reg_addr[12:2];
    win_sel   <= sel_sched;
    win_addr  <= reg_addr[10:2];
  end

  // The REF readback is a two-cycle path: ref_addr loads on the DECODE edge,
  // the access waits one edge in REF_WAIT, and reg_rdata takes the REF data
  // on the REF_READ edge after that, since u_answer_gate is off in REF_WAIT.
  // The functional constraints time the path from ref_addr to reg_rdata in
  // two cycles on this ground, so end the simulation if reg_rdata ever takes
  // REF data one edge after ref_addr may have changed (a DECODE edge, or a
  // scan shift edge).
  ref_two_cycles : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                    state == REF_READ |-> !$past(state == DECODE || test_scan_en))
    else $fatal(1, "whb_ctrl: reg_rdata takes REF data one edge after ref_addr changed");

  // Answer
  logic answer_clk;

  whb_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (state == DECODE || state == REF_READ || state == WINDOW),
    .test_enable (test_scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (state == DECODE) begin
      reg_rdata <= reg_write ? 32'd0 : local_rdata;
    end else if (state == REF_READ) begin
      reg_rdata <= ref_addr == 5'd16 ? {4'd0, ref_rdata[27:0]} : ref_rdata;
    end else begin
      reg_rdata <= rec_ack ? rec_rdata : win_ack ? {16'd0, win_rdata} : 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      reg_error <= !mapped || (window_read && bist_busy);
    end else if (state == WINDOW) begin
      reg_error <= bist_busy && !(rec_ack || win_ack);
    end
  end

endmodule
