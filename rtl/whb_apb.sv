// APB slave and clock crossing

module whb_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error,
  input  logic        irq_core
);

  // Request from the pclk side and acknowledge from the core side
  logic request;
  logic acknowledge;
  logic request_synced;
  logic acknowledge_synced;
  logic core_running;

  // Transfer registers, held while the request is up
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic [31:0] held_rdata;
  logic        held_error;

  // These two synchronizers take no reset and keep sampling through presetn,
  // so after the release they already show the core's present levels and a
  // new transfer waits for an acknowledge left over from a cut access.
  whb_sync_bit u_core_state_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_running)
  );

  whb_sync_bit u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  // Track the transfer on pclk
  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ANSWER
  } state_t;

  state_t state;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      state       <= IDLE;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (apb_psel && !acknowledge_synced) begin
            if (!core_running) begin
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b1;
              state       <= ANSWER;
            end else begin
              request <= 1'b1;
              state   <= WAIT;
            end
          end
        end
        WAIT: begin
          if (!core_running) begin
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            state       <= ANSWER;
          end else if (acknowledge_synced) begin
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= held_error;
            state       <= ANSWER;
          end
        end
        default: begin
          apb_pready  <= 1'b0;
          apb_pslverr <= 1'b0;
          state       <= IDLE;
        end
      endcase
    end
  end

  // Capture the transfer at its start
  always_ff @(posedge pclk) begin
    if (state == IDLE && apb_psel && !acknowledge_synced && core_running) begin
      held_write <= apb_pwrite;
      held_addr  <= apb_paddr;
      held_wdata <= apb_pwdata;
    end
  end

  // Return read data
  logic read_clk;

  whb_clock_gate u_read_gate (
    .clk         (pclk),
    .enable      ((state == WAIT && core_running && acknowledge_synced && !held_write) ||
                  state == IDLE),
    .test_enable (test_scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (state == IDLE) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= held_rdata;
    end
  end

  // Forward the interrupt
  logic irq_synced;

  whb_sync_bit #(.RESET_VALUE(1'b0)) u_irq_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (irq_core),
    .q     (irq_synced)
  );

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_synced;
    end
  end

  // Core side of the handshake
  whb_sync_bit #(.RESET_VALUE(1'b0)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_synced)
  );

  assign reg_req   = request_synced;
  assign reg_write = held_write;
  assign reg_addr  = held_addr;
  assign reg_wdata = held_wdata;

  // Ignore an answer that arrives after the request has fallen, so a
  // dropped access can never complete a later transfer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_synced && (acknowledge || reg_ack);
    end
  end

  always_ff @(posedge clk) begin
    if (reg_ack && request_synced && !acknowledge) begin
      held_rdata <= reg_rdata;
      held_error <= reg_error;
    end
  end

endmodule
