include = ["signoff/windhover_bha.limits.toml", "signoff/windhover_bha_common.toml"]
design = "design.json"

# Operation at 115 MHz, with the scan controls held low
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_CORE_PERIOD = "8.695" }

# Scan shift at the tester clock
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan chains. test_mode stays free here, so that the equivalence also
# compares the test-mode side of the reset bypass; windhover_bha_130 holds
# it low and compares test_scan_out on the same netlist.
[[inserted]]
hold = { test_scan_en = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after the first global placement, and each chain's end is gated with test_mode there"

# Workload power, over the phase in which logging, readout and searches over
# the full history run together
[power]
# The virus of the specification, not the release 2.0 workload (test=steady)
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
# The analysis takes the duty of a macro's when condition as the product of
# its enables' duties, which are strongly correlated, so most reads and writes
# of the record banks are lost. Each value is the mean shortfall per instance,
# from the workload's counted accesses in the power window and the kit's
# typical clock-pin energies
# (scripts/macro_power.py on the power run's activity and instance table).
# The virus's window at 8.695 ns gives 0.0265 and 0.0031 mW per instance
# (runs/27_virus_stimuli).
macro_mw.RM_IHPSG13_1P_512x32_c2_bm_bist = 0.0265
macro_mw.RM_IHPSG13_1P_512x16_c2_bm_bist = 0.0031
