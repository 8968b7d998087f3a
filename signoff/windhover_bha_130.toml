include = ["signoff/windhover_bha_130.limits.toml", "signoff/windhover_bha_common.toml"]
# design.json with clk_core at 7.692 ns and +period_ns=7.692 on every bench
# run, written by scripts/grade_design.py (make grade-design)
design = "build/grade130/design.json"

# Operation at 130 MHz, with the scan controls held low
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_CORE_PERIOD = "7.692" }

# Scan shift at the tester clock
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan chains. test_scan_out is compared here, with test_mode held low, so
# that the equivalence proves the gated port equal to the RTL's 0 in
# operation. The bypass side of the reset multiplexers is then out of the
# comparison; windhover_bha compares it with test_mode free, on the same
# netlist.
[[inserted]]
hold = { test_scan_en = 0, test_mode = 0 }
ports = ["test_scan_in*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# Workload power, over the phase in which logging, readout and searches over
# the full history run together
[power]
# The virus of the specification, not the release 2.0 workload (test=steady).
# The grade's design description adds +period_ns=7.692 to every run, so the
# run's name carries it
workload = "test=workload,period_ns=7.692"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
# The analysis takes the duty of a macro's when condition as the product of
# its enables' duties, which are strongly correlated, so most reads and writes
# of the record banks are lost. Each value is the mean shortfall per instance,
# from the workload's counted accesses in the power window and the kit's
# typical clock-pin energies
# (scripts/macro_power.py on the power run's activity and instance table).
# The virus's window at 7.692 ns gives 0.0280 and 0.0035 mW per instance
# (runs/27_virus_stimuli).
macro_mw.RM_IHPSG13_1P_512x32_c2_bm_bist = 0.028
macro_mw.RM_IHPSG13_1P_512x16_c2_bm_bist = 0.0035
