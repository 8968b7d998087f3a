# Windhover-BHA: trial of the DETECT interrupt ECO on the base layout,
# judged at the 130 MHz grade's limits. The settings of
# windhover_bha_common.toml and windhover_bha_130.toml that the trial needs
# are repeated here, since an included file cannot be overridden.
include = "signoff/windhover_bha_130.limits.toml"
design = "build/eco_trial/design.json"

# The trial's layout; -D layout=build/layout judges the unchanged base. The
# start of the frozen check is the base's final DEF, or with -D start=FOLDER
# the copy that the ECO was run on.
[vars]
layout = "build/eco_trial/layout"
start = "build/layout"

[files]
synth = "build/eco_trial/synth/windhover_bha.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The layout reads the PDK's own technology LEF, whose via rules for the
# power grid (viaTop1Array) the stock flow's copy lacks
[platform]
lef = [
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# Operation at 130 MHz, with the scan controls held low
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_CORE_PERIOD = "7.692" }

# Scan shift at the tester clock
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan chains, with test_scan_out compared while test_mode is held low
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

# A metal-only change: every cell of the base stays where it was with its
# master, fill included. Spare cells change only their connections, and the
# two spare flops take the names of the new registers.
[frozen]
start = "$start/6_final.def"
keep = ["base_layers", "outline", "pins"]
reason = "the ECO reconnects spare cells and revision ties of the base layout and adds, removes, resizes and moves no cell"
