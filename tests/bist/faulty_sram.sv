// Faulty single-port SRAM models

module faulty_sram_core #(
  parameter int WIDTH = 32
) (
  input  logic             A_CLK,
  input  logic             A_MEN,
  input  logic             A_WEN,
  input  logic             A_REN,
  input  logic [8:0]       A_ADDR,
  input  logic [WIDTH-1:0] A_DIN,
  input  logic             A_DLY,
  output logic [WIDTH-1:0] A_DOUT,
  input  logic [WIDTH-1:0] A_BM,
  input  logic             A_BIST_CLK,
  input  logic             A_BIST_EN,
  input  logic             A_BIST_MEN,
  input  logic             A_BIST_WEN,
  input  logic             A_BIST_REN,
  input  logic [8:0]       A_BIST_ADDR,
  input  logic [WIDTH-1:0] A_BIST_DIN,
  input  logic [WIDTH-1:0] A_BIST_BM
);
  import bist_fault_pkg::*;

  // Keep a fault-free copy beside the faulty array
  logic [WIDTH-1:0] good [Words];
  logic [WIDTH-1:0] cells [Words];
  logic [WIDTH-1:0] dout = 'x;

  assign A_DOUT = dout;

  string  path;
  int     slot = -1;
  bit     target;
  int     run_op;
  int     idle;
  bit     decayed;

  // Register with the bench under the macro's name, without .u_core
  initial begin
    path = $sformatf("%m");
    path = path.substr(0, path.len() - 8);
    wait (configured);
    slot = instance_paths.size();
    instance_paths.push_back(path);
    target = fault_class != NONE && path == fault_path;
    if (target) begin
      if (victim_bit >= WIDTH || aggressor_bit >= WIDTH) begin
        $fatal(1, "fault_sram: bit %0d or %0d is outside the %0d-bit word of %s",
               victim_bit, aggressor_bit, WIDTH, path);
      end
      $display("fault_sram: %s holds fault %s%s", path, fault_class.name(),
               fault_inert ? " (inert)" : "");
    end
  end

  function automatic bit active_fault();
    return target && !fault_inert;
  endfunction

  // Map a logical address to the row it reaches
  function automatic int row_of(int address);
    if (active_fault() && fault_class == ADDRESS_ALIAS && address == victim_addr) begin
      return aggressor_addr;
    end
    return address;
  endfunction

  // Store a word in the faulty array and apply the fault's effect
  task automatic store(int row, logic [WIDTH-1:0] data, logic [WIDTH-1:0] mask);
    logic [WIDTH-1:0] old_data;
    logic [WIDTH-1:0] new_data;
    logic             joined;

    old_data = cells[row];
    new_data = (old_data & ~mask) | (data & mask);

    if (active_fault() && row == victim_addr) begin
      case (fault_class)
        STUCK_AT_0: new_data[victim_bit] = 1'b0;
        STUCK_AT_1: new_data[victim_bit] = 1'b1;
        TRANSITION_UP:
          if (old_data[victim_bit] === 1'b0) new_data[victim_bit] = 1'b0;
        TRANSITION_DOWN:
          if (old_data[victim_bit] === 1'b1) new_data[victim_bit] = 1'b1;
        BRIDGE_AND, BRIDGE_OR: begin
          // Drive both bridged bits with the wired result
          joined = fault_class == BRIDGE_AND ? new_data[victim_bit] & new_data[aggressor_bit]
                                             : new_data[victim_bit] | new_data[aggressor_bit];
          new_data[victim_bit] = joined;
          new_data[aggressor_bit] = joined;
        end
        default: ;
      endcase
    end
    cells[row] = new_data;

    if (active_fault() && row == aggressor_addr) begin
      case (fault_class)
        COUPLING_INVERSION:
          if (aggressor_moved(old_data[aggressor_bit], new_data[aggressor_bit])) begin
            cells[victim_addr][victim_bit] = ~cells[victim_addr][victim_bit];
          end
        COUPLING_IDEMPOTENT:
          if (aggressor_moved(old_data[aggressor_bit], new_data[aggressor_bit])) begin
            cells[victim_addr][victim_bit] = fault_value;
          end
        default: ;
      endcase
    end

    if (active_fault() && fault_class == COUPLING_STATE
        && cells[aggressor_addr][aggressor_bit] === aggressor_state) begin
      cells[victim_addr][victim_bit] = fault_value;
    end
  endtask

  function automatic bit aggressor_moved(logic old_data, logic new_data);
    return aggressor_rising ? old_data === 1'b0 && new_data === 1'b1
                            : old_data === 1'b1 && new_data === 1'b0;
  endfunction

  // Read a word through the faulty decoder. Where one address selects two
  // rows, both pull the bit lines and the read returns their AND.
  function automatic logic [WIDTH-1:0] fetch(int address);
    if (active_fault() && fault_class == ADDRESS_MULTIPLE && address == victim_addr) begin
      return cells[victim_addr] & cells[aggressor_addr];
    end
    return cells[row_of(address)];
  endfunction

  // Apply one clock edge of the selected port
  task automatic operate(bit bist, logic men, logic wen, logic ren, logic [8:0] addr,
                         logic [WIDTH-1:0] din, logic [WIDTH-1:0] mask);
    int               address;
    logic [WIDTH-1:0] expected;

    if (men === 1'b1 && $isunknown({wen, ren})) begin
      protocol_error($sformatf("unknown A_WEN %b or A_REN %b", wen, ren));
      dout = 'x;
      return;
    end

    // Let the retention fault decay only while the macro is idle. March
    // elements access every macro on every cycle, so only the pauses of the
    // retention test are long enough.
    if (men !== 1'b1 || (wen !== 1'b1 && ren !== 1'b1)) begin
      idle++;
      if (bist && slot >= 0 && idle > longest_idle[slot]) longest_idle[slot] = idle;
      if (active_fault() && fault_class == RETENTION && idle > hold_cycles && !decayed) begin
        cells[victim_addr][victim_bit] = fault_value;
        decayed = 1'b1;
      end
      return;
    end
    idle = 0;

    if ($isunknown(addr)) begin
      protocol_error($sformatf("unknown address %b", addr));
      dout = 'x;
      return;
    end
    address = addr;

    if (wen === 1'b1) begin
      good[address] = (good[address] & ~mask) | (din & mask);
      store(row_of(address), din, mask);
      if (active_fault() && fault_class == ADDRESS_MULTIPLE && address == victim_addr) begin
        store(aggressor_addr, din, mask);
      end
      if (target && address == victim_addr) decayed = 1'b0;
      if (bist && slot >= 0) bist_writes[slot]++;
    end

    if (ren === 1'b1) begin
      dout = fetch(address);
      expected = good[address];
      if (bist && slot >= 0) bist_reads[slot]++;
      if (!$isunknown(expected) && dout !== expected) begin
        if (!diverged) begin
          diverged = 1'b1;
          diverged_path = path;
          diverged_addr = address;
          diverged_op = run_op;
          diverged_time = $realtime;
          $display("fault_sram: %s first faulty read at address %0d in %s: %h, fault-free %h",
                   path, address, phase_name(bist ? run_op : -1), dout, expected);
        end
      end
    end

    if (bist) run_op++;
  endtask

  task automatic protocol_error(string message);
    if (checking) begin
      protocol_errors++;
      $error("fault_sram: %s %s", path, message);
    end
  endtask

  // Functional port, and the checks on entry to and exit from BIST
  logic [2:0] port_active;
  logic [2:0] bist_en_seen;

  always @(posedge A_CLK) begin
    if ($isunknown(A_BIST_EN) || $isunknown(A_MEN) || $isunknown(A_BIST_MEN)) begin
      protocol_error($sformatf("unknown enable: A_BIST_EN %b A_MEN %b A_BIST_MEN %b",
                               A_BIST_EN, A_MEN, A_BIST_MEN));
    end

    // Allow no access on the edges before, at and after a change of A_BIST_EN
    port_active = {port_active[1:0], A_MEN === 1'b1 || A_BIST_MEN === 1'b1};
    bist_en_seen = {bist_en_seen[1:0], A_BIST_EN};
    if (!$isunknown(bist_en_seen[2:1]) && bist_en_seen[2] != bist_en_seen[1]
        && port_active != 3'b000) begin
      protocol_error($sformatf("accessed next to a change of A_BIST_EN (enables %b)", port_active));
    end

    if (A_BIST_EN === 1'b0) begin
      operate(1'b0, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM);
    end else if (A_BIST_EN === 1'b1 && A_MEN === 1'b1) begin
      protocol_error("functional access while A_BIST_EN is high");
    end
  end

  // BIST port
  bit bist_on;

  always @(posedge A_BIST_CLK) begin
    if (A_BIST_EN === 1'b1) begin
      if (!bist_on) begin
        run_op = 0;
        idle = 0;
      end
      operate(1'b1, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);
    end
    bist_on = A_BIST_EN === 1'b1;
  end

endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  faulty_sram_core #(.WIDTH(32)) u_core (.*);

endmodule

module RM_IHPSG13_1P_512x16_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [15:0] A_DIN,
  input         A_DLY,
  output [15:0] A_DOUT,
  input  [15:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [15:0] A_BIST_DIN,
  input  [15:0] A_BIST_BM
);

  faulty_sram_core #(.WIDTH(16)) u_core (.*);

endmodule
