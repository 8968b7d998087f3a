// Memory BIST controller

module whb_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_scan_en,
  input  logic        start_cmd,
  input  logic        test_bist_start,
  input  logic [15:0] pause,
  input  logic [9:0]  mem_busy,
  input  logic [9:0]  mem_error,
  output logic        bist_stop,
  output logic        bist_clear,
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic [31:0] bist_wdata,
  output logic [31:0] bist_expect,
  output logic        bist_compare,
  output logic        busy,
  output logic        done,
  output logic        fail,
  output logic [9:0]  fail_map,
  output logic [8:0]  first_addr,
  output logic [3:0]  first_macro,
  output logic        done_pulse
);

  // Detect a rising edge on the test pin
  logic pin_synced;
  logic pin_last;
  logic start;

  // Both flops reset high, so a pin held high through reset starts nothing.
  whb_sync_bit #(.RESET_VALUE(1'b1)) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (test_bist_start),
    .q     (pin_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_last <= 1'b1;
    end else begin
      pin_last <= pin_synced;
    end
  end

  assign start = start_cmd || (pin_synced && !pin_last);

  // Controller states
  typedef enum logic [2:0] {
    IDLE,
    QUIESCE,
    ENTER,
    MARCH,
    PAUSE,
    LEAVE
  } state_t;

  state_t state;
  logic   gated_clk;

  // Gate the clock while idle. It runs one more edge after the end so the
  // pulses fall, and in reset so the gated flops are cleared even in a
  // simulator that sees no falling edge on rst_n.
  whb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (state != IDLE || start || done_pulse || !rst_n),
    .test_enable (test_scan_en),
    .gated_clk   (gated_clk)
  );

  assign busy = state != IDLE;

  // Element table: march C- is 0 to 5, retention uses 0, 1 and 6
  logic [3:0] background;
  logic [2:0] element;
  logic [8:0] address;
  logic       second_operation;
  logic [1:0] quiet;
  logic [2:0] leave_count;
  logic [25:0] pause_count;

  logic has_read;
  logic has_write;
  logic read_invert;
  logic write_invert;
  logic descending;
  logic retention;

  assign retention = background == 4'd6;

  always_comb begin
    has_read     = 1'b1;
    has_write    = 1'b1;
    read_invert  = 1'b0;
    write_invert = 1'b0;
    descending   = 1'b0;
    case (element)
      3'd0: has_read = 1'b0;
      3'd1: write_invert = 1'b1;
      3'd2: read_invert = 1'b1;
      3'd3: begin
        write_invert = 1'b1;
        descending   = 1'b1;
      end
      3'd4: begin
        read_invert = 1'b1;
        descending  = 1'b1;
      end
      3'd5: has_write = 1'b0;
      default: begin
        has_write   = 1'b0;
        read_invert = 1'b1;
      end
    endcase
  end

  // Step through addresses and elements
  logic is_read;
  logic last_operation;
  logic last_address;

  assign is_read        = has_read && !second_operation;
  assign last_operation = !has_read || !has_write || second_operation;
  assign last_address   = descending ? address == 9'd0 : address == 9'd511;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      background       <= '0;
      element          <= '0;
      address          <= '0;
      second_operation <= 1'b0;
      quiet            <= '0;
      leave_count      <= '0;
      pause_count      <= '0;
      bist_stop        <= 1'b0;
      bist_en          <= 1'b0;
      bist_clear       <= 1'b0;
      done_pulse       <= 1'b0;
      done             <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      done_pulse <= 1'b0;
      case (state)
        // bist_stop falls one edge after bist_clear, so that the units
        // empty their memories in a cycle in which they still accept nothing
        IDLE: begin
          bist_stop <= start;
          if (start) begin
            done      <= 1'b0;
            quiet     <= '0;
            state     <= QUIESCE;
          end
        end

        // Enter once every macro has been idle on two edges after the stop
        QUIESCE: begin
          quiet <= |mem_busy ? 2'd0 : quiet + 2'd1;
          if (quiet == 2'd2) begin
            bist_en <= 1'b1;
            state   <= ENTER;
          end
        end
        ENTER: begin
          background       <= '0;
          element          <= '0;
          address          <= '0;
          second_operation <= 1'b0;
          state            <= MARCH;
        end

        MARCH: begin
          second_operation <= !last_operation;
          if (last_operation) begin
            if (!last_address) begin
              address <= descending ? address - 9'd1 : address + 9'd1;
            end else if (!retention) begin
              element <= element == 3'd5 ? 3'd0 : element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
              if (element == 3'd5) begin
                background <= background + 4'd1;
              end
            end else if (element == 3'd6) begin
              leave_count <= '0;
              state       <= LEAVE;
            end else begin
              element     <= element == 3'd0 ? 3'd1 : 3'd6;
              address     <= 9'd0;
              pause_count <= {pause, 10'd0};
              state       <= PAUSE;
            end
          end
        end

        PAUSE: begin
          pause_count <= pause_count - 26'd1;
          if (pause_count == 26'd0 || pause_count == 26'd1) begin
            state <= MARCH;
          end
        end

        // Wait for the last compare, then hand the macros back
        default: begin
          leave_count <= leave_count + 3'd1;
          if (leave_count == 3'd4) begin
            bist_en <= 1'b0;
          end
          if (leave_count == 3'd6) begin
            bist_clear <= 1'b1;
            done_pulse <= 1'b1;
            done       <= 1'b1;
            state      <= IDLE;
          end
        end
      endcase
    end
  end

  // Drive the macro requests
  function automatic logic [31:0] background_pattern(input logic [3:0] index);
    case (index)
      4'd1:    return 32'h5555_5555;
      4'd2:    return 32'h3333_3333;
      4'd3:    return 32'h0F0F_0F0F;
      4'd4:    return 32'h00FF_00FF;
      4'd5:    return 32'h0000_FFFF;
      default: return 32'h0000_0000;
    endcase
  endfunction

  logic [31:0] pattern;

  assign pattern = background_pattern(background);

  logic active;

  assign active = state == MARCH;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
    end else begin
      bist_men <= active;
      bist_wen <= active && !is_read;
      bist_ren <= active && is_read;
    end
  end

  always_ff @(posedge gated_clk) begin
    bist_addr  <= address;
    bist_wdata <= write_invert ? ~pattern : pattern;
  end

  // Align the expected data with the read data three cycles later
  logic [4:0] expect_code [3];
  logic [2:0] read_pipe;
  logic [8:0] address_pipe [4];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe    <= '0;
      bist_compare <= 1'b0;
    end else begin
      read_pipe    <= {read_pipe[1:0], active && is_read};
      bist_compare <= read_pipe[2];
    end
  end

  always_ff @(posedge gated_clk) begin
    expect_code[0]  <= {read_invert, background};
    expect_code[1]  <= expect_code[0];
    expect_code[2]  <= expect_code[1];
    bist_expect     <= expect_code[2][4] ? ~background_pattern(expect_code[2][3:0])
                                         : background_pattern(expect_code[2][3:0]);
    address_pipe[0] <= bist_addr;
    address_pipe[1] <= address_pipe[0];
    address_pipe[2] <= address_pipe[1];
    address_pipe[3] <= address_pipe[2];
  end

  // Collect the results
  logic [3:0] lowest_failing;

  always_comb begin
    lowest_failing = 4'd0;
    for (int macro = 9; macro >= 0; macro--) begin
      if (mem_error[macro]) begin
        lowest_failing = 4'(macro);
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_map    <= '0;
      fail        <= 1'b0;
      first_addr  <= '0;
      first_macro <= '0;
    end else if (state == IDLE && start) begin
      fail_map    <= '0;
      fail        <= 1'b0;
      first_addr  <= '0;
      first_macro <= '0;
    end else if (|mem_error) begin
      fail_map <= fail_map | mem_error;
      fail     <= 1'b1;
      if (!fail) begin
        first_addr  <= address_pipe[3];
        first_macro <= lowest_failing;
      end
    end
  end

endmodule
