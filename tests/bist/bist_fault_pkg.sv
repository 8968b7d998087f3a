// Shared state of the faulty macro models

package bist_fault_pkg;

  typedef enum int {
    NONE,
    STUCK_AT_0,
    STUCK_AT_1,
    TRANSITION_UP,
    TRANSITION_DOWN,
    COUPLING_INVERSION,
    COUPLING_IDEMPOTENT,
    COUPLING_STATE,
    ADDRESS_ALIAS,
    ADDRESS_MULTIPLE,
    RETENTION,
    BRIDGE_AND,
    BRIDGE_OR
  } fault_class_t;

  localparam int Macros = 10;
  localparam int Words = 512;

  // fault choice, filled by the bench at time 0
  bit           configured;
  bit           checking;
  fault_class_t fault_class = NONE;
  string        fault_path;
  bit           fault_inert;
  int           victim_addr;
  int           victim_bit;
  int           aggressor_addr;
  int           aggressor_bit;
  bit           fault_value;
  bit           aggressor_rising = 1'b1;
  bit           aggressor_state = 1'b1;
  int           hold_cycles = 600;

  // instances seen at time 0
  string        instance_paths[$];

  // per macro statistics, indexed by registration order
  int           bist_reads[Macros];
  int           bist_writes[Macros];
  int           protocol_errors;
  int           longest_idle[Macros];

  // first read that differs from the fault-free memory
  bit           diverged;
  string        diverged_path;
  int           diverged_addr;
  int           diverged_op;
  realtime      diverged_time;

  function automatic fault_class_t class_from_name(string name);
    if (name == "none")                return NONE;
    if (name == "stuck_at_0")          return STUCK_AT_0;
    if (name == "stuck_at_1")          return STUCK_AT_1;
    if (name == "transition_up")       return TRANSITION_UP;
    if (name == "transition_down")     return TRANSITION_DOWN;
    if (name == "coupling_inversion")  return COUPLING_INVERSION;
    if (name == "coupling_idempotent") return COUPLING_IDEMPOTENT;
    if (name == "coupling_state")      return COUPLING_STATE;
    if (name == "address_alias")       return ADDRESS_ALIAS;
    if (name == "address_multiple")    return ADDRESS_MULTIPLE;
    if (name == "retention")           return RETENTION;
    if (name == "bridge_and")          return BRIDGE_AND;
    if (name == "bridge_or")           return BRIDGE_OR;
    $fatal(1, "bist_fault: unknown fault class '%s'", name);
    return NONE;
  endfunction

  // Name the test phase of a BIST operation by its index in the run
  function automatic string phase_name(int op);
    int background;
    int offset;
    if (op < 0) return "functional";
    background = op / 5120;
    offset = op % 5120;
    if (background < 6) begin
      if (offset < 512)  return $sformatf("bg%0d.M0", background);
      if (offset < 1536) return $sformatf("bg%0d.M1", background);
      if (offset < 2560) return $sformatf("bg%0d.M2", background);
      if (offset < 3584) return $sformatf("bg%0d.M3", background);
      if (offset < 4608) return $sformatf("bg%0d.M4", background);
      return $sformatf("bg%0d.M5", background);
    end
    offset = op - 6 * 5120;
    if (offset < 512)  return "ret.w0";
    if (offset < 1536) return "ret.r0";
    if (offset < 2048) return "ret.r1";
    return "beyond";
  endfunction

endpackage
