include = "signoff/windhover_bha.limits.toml"
design = "design.json"

[files]
synth = "build/synth/windhover_bha.v"
def = "build/layout/6_final.def"
gds = "build/layout/6_final.gds"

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

# Scan chains
[[inserted]]
hold = { test_scan_en = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after the first global placement"
