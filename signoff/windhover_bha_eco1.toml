include = "signoff/windhover_bha_eco1.limits.toml"
design = "build/eco1/src/design.json"

# The ECO's layout; -D layout=build/layout judges the release 1.2 layout
[vars]
layout = "build/eco1"

[files]
synth = "build/synth/windhover_bha.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The layout reads the PDK's own technology LEF, whose via rules for the
# power grid (viaTop1Array) the stock flow's copy lacks
[platform]
lef = [
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
]

# Operation, with the scan controls held low
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# Scan shift at the tester clock
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# Scan chains. test_scan_out is compared here, with test_mode held low, so
# that the equivalence proves the gated port equal to the RTL's 0 in
# operation. The bypass side of the reset multiplexers is then out of the
# comparison; the base configuration compares it with test_mode free.
[[inserted]]
hold = { test_scan_en = 0, test_mode = 0 }
ports = ["test_scan_in*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# Ports the register map does not need
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are word aligned, so the byte address bits are ignored; the slave starts the crossing in the setup phase and answers only after the access phase has begun, so PENABLE carries nothing it needs"

# Asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["test_bist_start"]
to = ["u_bist.u_start_sync.meta"]
modes = ["func"]
reason = "tester pin, asynchronous to clk_core, taken through a two-flop synchronizer and edge-detected"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.u_sync.meta"]
modes = ["func"]
reason = "the core reset is synchronized on assertion and release, so the event bus clears on a clock edge"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.u_sync.meta", "u_apb_reset.u_sync.q"]
modes = ["func"]
reason = "the APB reset asserts asynchronously and is released through a two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.delayed_n"]
modes = ["func"]
reason = "the core reset state is sampled by a two-flop synchronizer on pclk, so that APB transfers end with PSLVERR while the core is in reset"

# APB handshake between pclk and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.acknowledge", "u_apb.request", "u_ctrl.irq_core"]
modes = ["func"]
reason = "four-phase request and acknowledge, and the interrupt level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_addr", "u_apb.held_wdata", "u_apb.held_write"]
modes = ["func"]
reason = "address, write data and direction are held from before the request rises until the acknowledge has fallen, and the core reads them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_rdata", "u_apb.held_error"]
modes = ["func"]
reason = "read data and error are loaded before the acknowledge rises and held until the request falls, and the pclk side reads them only after its synchronized acknowledge"

# Workload power, over the phase in which logging, readout and searches over
# the full history run together
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"
# The analysis takes the duty of a macro's when condition as the product of
# its enables' duties, which are strongly correlated, so most reads and writes
# of the record banks are lost. Each value is the mean shortfall per instance,
# from the workload's counted accesses in the power window and the kit's
# typical clock-pin energies
# (scripts/macro_power.py on the power run's activity and instance table).
macro_mw.RM_IHPSG13_1P_512x32_c2_bm_bist = 0.027
macro_mw.RM_IHPSG13_1P_512x16_c2_bm_bist = 0.003

# Start of the ECO. The comparison leaves filler cells out, so the nine
# fillers that the new cells replace are no change to list here; naming
# them under except fails as names that match no change.
[frozen]
start = "build/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "the nine ECO cells replace nine filler cells, which the comparison does not count"

# Bounds on the ECO, each the edit plus its allowance (specification, ECO section)
[[goal]]
figure = "cells_added"
max = 11

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 36
