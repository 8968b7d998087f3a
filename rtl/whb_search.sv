// Hopping period search

module whb_search #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_scan_en,

  input  logic        sig_valid,
  input  logic [15:0] sig_data,
  input  logic        cmd_start,
  input  logic [15:0] tolerance,
  input  logic [15:0] min_pairs,

  input  logic        win_req,
  input  logic        win_sel,
  input  logic [8:0]  win_addr,
  output logic        win_ack,
  output logic [15:0] win_rdata,

  output logic        busy,
  output logic        schedule_valid,
  output logic [9:0]  result_period,
  output logic        result_found,
  output logic        result_done,
  output logic        done_pulse,
  output logic        evt_period_valid,
  output logic [63:0] evt_period_data,

  input  logic        bist_stop,
  input  logic        bist_clear,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [15:0] bist_wdata,
  input  logic [15:0] bist_expect,
  input  logic        bist_compare,
  output logic [1:0]  sram_busy,
  output logic [1:0]  sram_bist_error
);

  localparam int LANE_BITS = $clog2(LANES);

  // The longest pass has 511 steps of two reads, plus setup, the read
  // latency and the evaluation. Signatures arrive at least 320 cycles apart.
  localparam int PASS_CYCLES = 2 * 511 + 8;
  localparam int FIFO_DEPTH = (PASS_CYCLES + 319) / 320 + 1;
  localparam int FIFO_BITS = $clog2(FIFO_DEPTH + 1);

  typedef enum logic [3:0] {
    IDLE,
    PREP,
    SETUP,
    RUN,
    TAIL,
    EVALUATE,
    BETWEEN,
    COPY,
    FINISH
  } state_t;

  typedef enum logic [2:0] {
    TAG_NONE,
    TAG_OLDER,
    TAG_NEWER,
    TAG_WINDOW,
    TAG_COPY
  } tag_t;

  state_t state;

  // Signature FIFO

  logic [FIFO_DEPTH-1:0][15:0] fifo_data;
  logic [FIFO_BITS-1:0] fifo_count;
  logic [FIFO_BITS-1:0] fifo_head;
  logic [FIFO_BITS-1:0] fifo_tail;
  logic                 fifo_push;
  logic                 fifo_pop;

  // The depth covers the longest pass. During BIST the logger sends no
  // signatures, and bist_clear empties the FIFO at the end.
  assign fifo_push = sig_valid && (fifo_count != FIFO_BITS'(FIFO_DEPTH));

  fifo_room : assert property (@(posedge clk) disable iff (!rst_n)
                               sig_valid |-> (fifo_count != FIFO_BITS'(FIFO_DEPTH)));

  // move the FIFO pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= '0;
      fifo_head  <= '0;
      fifo_tail  <= '0;
    end else if (bist_clear) begin
      fifo_count <= '0;
      fifo_head  <= '0;
      fifo_tail  <= '0;
    end else begin
      fifo_count <= fifo_count + FIFO_BITS'(fifo_push) - FIFO_BITS'(fifo_pop);
      if (fifo_push) begin
        fifo_tail <= (fifo_tail == FIFO_BITS'(FIFO_DEPTH - 1)) ? '0 : fifo_tail + 1'b1;
      end
      if (fifo_pop) begin
        fifo_head <= (fifo_head == FIFO_BITS'(FIFO_DEPTH - 1)) ? '0 : fifo_head + 1'b1;
      end
    end
  end

  // store arriving signatures, each entry on its own gated clock
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo
    logic entry_clk;

    whb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (fifo_push && (fifo_tail == FIFO_BITS'(entry))),
      .test_enable (test_scan_en),
      .gated_clk   (entry_clk)
    );

    logic [15:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= sig_data;
    end

    assign fifo_data[entry] = stored;
  end

  logic [15:0] fifo_out;

  assign fifo_out = (fifo_head < FIFO_BITS'(FIFO_DEPTH)) ? fifo_data[fifo_head] : 16'd0;

  // Port arbitration

  logic        port_free;
  logic        window_issue;
  logic        window_pending;
  logic        window_withdrawn;
  logic        pass_read;
  logic        copy_read;
  logic        phase;
  logic [8:0]  older_slot;
  logic [8:0]  newer_slot;
  logic [8:0]  copy_slot;
  logic [9:0]  copy_left;
  logic [8:0]  write_slot;
  tag_t        sig_tag [3];
  logic        schedule_tag [3];
  logic        copy_write;
  logic [8:0]  copy_index;
  logic [15:0] sig_rdata;
  logic [15:0] schedule_rdata;

  // The history port takes FIFO writes first, then window reads, and only
  // between passes. A pass or a copy holds it throughout.
  assign port_free = !bist_stop && ((state == IDLE) || (state == PREP) || (state == BETWEEN));
  assign fifo_pop = port_free && (fifo_count != '0);
  assign window_issue = port_free && win_req && !win_ack && !window_pending && (win_sel || !fifo_pop);
  assign pass_read = !bist_stop && (state == RUN);
  assign copy_read = !bist_stop && (state == COPY) && (copy_left != 10'd0);
  assign copy_write = !bist_stop && (sig_tag[2] == TAG_COPY);

  logic        sig_men;
  logic [8:0]  sig_addr;
  logic        schedule_men;
  logic [8:0]  schedule_addr;

  // choose the history access
  always_comb begin
    sig_men = 1'b1;
    if (fifo_pop) begin
      sig_addr = write_slot;
    end else if (pass_read) begin
      sig_addr = phase ? newer_slot : older_slot;
    end else if (copy_read) begin
      sig_addr = copy_slot;
    end else begin
      sig_addr = win_addr;
      sig_men = window_issue && !win_sel;
    end
  end

  assign schedule_men = copy_write || (window_issue && win_sel);
  assign schedule_addr = copy_write ? copy_index : win_addr;

  whb_sram_512x16 u_history (
    .clk          (clk),
    .rst_n        (rst_n),
    .men          (sig_men),
    .wen          (fifo_pop),
    .ren          (!fifo_pop),
    .addr         (sig_addr),
    .wdata        (fifo_out),
    .rdata        (sig_rdata),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_expect  (bist_expect),
    .bist_compare (bist_compare),
    .bist_error   (sram_bist_error[0]),
    .busy         (sram_busy[0])
  );

  whb_sram_512x16 u_schedule (
    .clk          (clk),
    .rst_n        (rst_n),
    .men          (schedule_men),
    .wen          (copy_write),
    .ren          (!copy_write),
    .addr         (schedule_addr),
    .wdata        (sig_rdata),
    .rdata        (schedule_rdata),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_expect  (bist_expect),
    .bist_compare (bist_compare),
    .bist_error   (sram_bist_error[1]),
    .busy         (sram_busy[1])
  );

  // Read tags, aligned with the read data three cycles on

  tag_t issue_tag;

  // label the read
  always_comb begin
    if (fifo_pop) begin
      issue_tag = TAG_NONE;
    end else if (pass_read) begin
      issue_tag = phase ? TAG_NEWER : TAG_OLDER;
    end else if (copy_read) begin
      issue_tag = TAG_COPY;
    end else if (window_issue && !win_sel) begin
      issue_tag = TAG_WINDOW;
    end else begin
      issue_tag = TAG_NONE;
    end
  end

  // pass the labels along
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sig_tag[0]      <= TAG_NONE;
      sig_tag[1]      <= TAG_NONE;
      sig_tag[2]      <= TAG_NONE;
      schedule_tag[0] <= 1'b0;
      schedule_tag[1] <= 1'b0;
      schedule_tag[2] <= 1'b0;
    end else begin
      sig_tag[0]      <= issue_tag;
      sig_tag[1]      <= sig_tag[0];
      sig_tag[2]      <= sig_tag[1];
      schedule_tag[0] <= window_issue && win_sel;
      schedule_tag[1] <= schedule_tag[0];
      schedule_tag[2] <= schedule_tag[1];
    end
  end

  // Window answers

  logic window_done;

  assign window_done = (sig_tag[2] == TAG_WINDOW) || schedule_tag[2];

  // answer unless withdrawn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pending   <= 1'b0;
      window_withdrawn <= 1'b0;
      win_ack          <= 1'b0;
    end else begin
      if (window_issue) begin
        window_pending   <= 1'b1;
        window_withdrawn <= 1'b0;
      end else begin
        if (window_done) begin
          window_pending <= 1'b0;
        end
        if (!win_req) begin
          window_withdrawn <= 1'b1;
        end
      end
      win_ack <= window_done && win_req && !window_withdrawn;
    end
  end

  // capture the window data
  logic window_clk;

  whb_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_done),
    .test_enable (test_scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    win_rdata <= schedule_tag[2] ? schedule_rdata : sig_rdata;
  end

  // Lanes

  logic [8:0]           allowance;
  logic [LANES-1:0]     lane_exceeded;
  logic [LANES*9-1:0]   lane_remaining;

  assign allowance = (tolerance[15:9] != 7'd0) ? 9'd511 : tolerance[8:0];

  whb_search_lanes #(.LANES(LANES)) u_lanes (
    .clk          (clk),
    .test_scan_en (test_scan_en),
    .clear        (state == SETUP),
    .push         (sig_tag[2] == TAG_OLDER),
    .push_data    (sig_rdata),
    .compare      (sig_tag[2] == TAG_NEWER),
    .compare_data (sig_rdata),
    .allowance    (allowance),
    .exceeded     (lane_exceeded),
    .remaining    (lane_remaining)
  );

  // Winner of a pass

  logic [9:0]           entries;
  logic [8:0]           start_slot;
  logic [9:0]           valid_entries;
  logic [9:0]           first_lag;
  logic [9:0]           steps;
  logic [9:0]           steps_left;
  logic [1:0]           wait_count;
  logic [LANES-1:0]     qualify;
  logic [LANES-1:0]     qualify_q;
  logic                 found;
  logic [LANE_BITS-1:0] winner;
  logic [8:0]           winner_mismatches;
  logic [9:0]           winner_pairs;
  logic [16:0]          needed_pairs;
  logic signed [17:0]   lane_limit;

  assign needed_pairs = (min_pairs == 16'd0) ? 17'd1 : {1'b0, min_pairs};
  assign lane_limit = $signed({8'd0, steps}) - $signed({1'b0, needed_pairs});

  // pairs of lane k are steps - k
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      qualify[lane] = (lane_limit >= $signed(18'(lane))) && !lane_exceeded[lane];
    end
  end

  logic                 any_qualified;
  logic [LANE_BITS-1:0] first_qualified;

  // pick the first qualifying lane
  always_comb begin
    any_qualified = 1'b0;
    first_qualified = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (qualify_q[lane]) begin
        any_qualified = 1'b1;
        first_qualified = LANE_BITS'(lane);
      end
    end
  end

  // Control

  logic [9:0]  next_lag;
  logic        history_full;
  logic [9:0]  result_pairs;

  assign next_lag = first_lag + 10'(LANES);
  assign history_full = (entries == 10'd512);

  // step the search
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= IDLE;
      write_slot        <= 9'd0;
      entries           <= 10'd0;
      start_slot        <= 9'd0;
      valid_entries     <= 10'd0;
      first_lag         <= 10'd1;
      phase             <= 1'b0;
      wait_count        <= 2'd0;
      found             <= 1'b0;
      winner            <= '0;
      copy_index        <= 9'd0;
      schedule_valid    <= 1'b0;
      result_period     <= 10'd0;
      result_found      <= 1'b0;
      result_done       <= 1'b0;
      done_pulse        <= 1'b0;
      evt_period_valid  <= 1'b0;
    end else begin
      done_pulse       <= 1'b0;
      evt_period_valid <= 1'b0;

      // write the history
      if (bist_clear) begin
        write_slot <= 9'd0;
        entries    <= 10'd0;
      end else if (fifo_pop) begin
        write_slot <= write_slot + 9'd1;
        if (!history_full) begin
          entries <= entries + 10'd1;
        end else if (state != IDLE && state != PREP && valid_entries != 10'd0) begin
          valid_entries <= valid_entries - 10'd1;
        end
      end

      if (copy_write) begin
        copy_index <= copy_index + 9'd1;
      end

      if (bist_clear) begin
        schedule_valid <= 1'b0;
      end

      if (bist_stop) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (cmd_start) begin
              state          <= PREP;
              schedule_valid <= 1'b0;
              result_period  <= 10'd0;
              result_found   <= 1'b0;
              result_done    <= 1'b0;
            end
          end

          PREP: begin
            if (fifo_count == '0) begin
              state         <= SETUP;
              start_slot    <= write_slot;
              valid_entries <= entries;
              first_lag     <= 10'd1;
              found         <= 1'b0;
            end
          end

          SETUP: begin
            if (valid_entries <= first_lag) begin
              state <= FINISH;
            end else begin
              state <= RUN;
              phase <= 1'b0;
            end
          end

          RUN: begin
            phase <= !phase;
            if (phase) begin
              if (steps_left == 10'd1) begin
                state      <= TAIL;
                wait_count <= 2'd0;
              end
            end
          end

          TAIL: begin
            wait_count <= wait_count + 2'd1;
            if (wait_count == 2'd2) begin
              state      <= EVALUATE;
              wait_count <= 2'd0;
            end
          end

          EVALUATE: begin
            wait_count <= wait_count + 2'd1;
            if (wait_count == 2'd1) begin
              found  <= any_qualified;
              winner <= first_qualified;
            end else if (wait_count != 2'd0) begin
              state <= BETWEEN;
            end
          end

          BETWEEN: begin
            if (!fifo_pop && !window_issue) begin
              if (found) begin
                state      <= COPY;
                copy_index <= 9'd0;
              end else if (next_lag > 10'd512 || valid_entries <= next_lag) begin
                state <= FINISH;
              end else begin
                state     <= SETUP;
                first_lag <= next_lag;
              end
            end
          end

          COPY: begin
            if (copy_left == 10'd0 && sig_tag[0] != TAG_COPY && sig_tag[1] != TAG_COPY &&
                sig_tag[2] != TAG_COPY) begin
              state <= FINISH;
            end
          end

          FINISH: begin
            state            <= IDLE;
            result_done      <= 1'b1;
            result_found     <= found;
            result_period    <= found ? first_lag + 10'(winner) : 10'd0;
            schedule_valid   <= found;
            done_pulse       <= 1'b1;
            evt_period_valid <= 1'b1;
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // Pass, copy and winner registers on gated clocks

  // These gates stay closed in reset. Every register behind them is written
  // before any state reads it, so its reset value is never used.
  logic pass_start;
  logic pass_step;
  logic copy_start;
  logic copy_step;
  logic evaluate;
  logic steps_clk;
  logic pass_clk;
  logic copy_clk;
  logic qualify_clk;
  logic winner_clk;

  assign pass_start = !bist_stop && (state == SETUP) && (valid_entries > first_lag);
  assign pass_step  = !bist_stop && (state == RUN) && phase;
  assign copy_start = !bist_stop && (state == BETWEEN) && !fifo_pop && !window_issue && found;
  assign copy_step  = !bist_stop && (state == COPY) && (copy_left != 10'd0);
  assign evaluate   = !bist_stop && (state == EVALUATE);

  whb_clock_gate u_steps_gate (
    .clk         (clk),
    .enable      (pass_start),
    .test_enable (test_scan_en),
    .gated_clk   (steps_clk)
  );

  whb_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_start || pass_step),
    .test_enable (test_scan_en),
    .gated_clk   (pass_clk)
  );

  whb_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_start || copy_step),
    .test_enable (test_scan_en),
    .gated_clk   (copy_clk)
  );

  whb_clock_gate u_qualify_gate (
    .clk         (clk),
    .enable      (evaluate && (wait_count == 2'd0)),
    .test_enable (test_scan_en),
    .gated_clk   (qualify_clk)
  );

  whb_clock_gate u_winner_gate (
    .clk         (clk),
    .enable      (evaluate && (wait_count[1] == 1'b1)),
    .test_enable (test_scan_en),
    .gated_clk   (winner_clk)
  );

  // set up a pass
  always_ff @(posedge steps_clk or negedge rst_n) begin
    if (!rst_n) begin
      steps <= 10'd0;
    end else begin
      steps <= valid_entries - first_lag;
    end
  end

  // step the read slots
  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_left <= 10'd0;
      older_slot <= 9'd0;
      newer_slot <= 9'd0;
    end else if (state == SETUP) begin
      steps_left <= valid_entries - first_lag;
      older_slot <= start_slot - valid_entries[8:0];
      newer_slot <= start_slot - valid_entries[8:0] + first_lag[8:0];
    end else begin
      steps_left <= steps_left - 10'd1;
      older_slot <= older_slot + 9'd1;
      newer_slot <= newer_slot + 9'd1;
    end
  end

  // step the copy
  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_slot <= 9'd0;
      copy_left <= 10'd0;
    end else if (state == BETWEEN) begin
      copy_slot <= start_slot - 9'(first_lag + 10'(winner));
      copy_left <= first_lag + 10'(winner);
    end else begin
      copy_slot <= copy_slot + 9'd1;
      copy_left <= copy_left - 10'd1;
    end
  end

  // keep the qualifying lanes and the winner's figures
  always_ff @(posedge qualify_clk or negedge rst_n) begin
    if (!rst_n) begin
      qualify_q <= '0;
    end else begin
      qualify_q <= qualify;
    end
  end

  always_ff @(posedge winner_clk or negedge rst_n) begin
    if (!rst_n) begin
      winner_mismatches <= 9'd0;
      winner_pairs      <= 10'd0;
    end else begin
      winner_mismatches <= allowance - lane_remaining[winner*9 +: 9];
      winner_pairs      <= steps - 10'(winner);
    end
  end

  assign busy = (state != IDLE);

  assign result_pairs = winner_pairs;
  assign evt_period_data = result_found ?
                           {4'd4, 12'd0, 6'd0, result_pairs, 7'd0, winner_mismatches, 6'd0, result_period} :
                           {4'd5, 60'd0};

endmodule
