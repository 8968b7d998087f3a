# GDS merge
#
# Run as: klayout -zz -r flow/gds.py -rd def_file=FINAL.def -rd gds_file=FINAL.gds

import os
import sys

import pya

TOP = "windhover_bha"
MACROS = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist"]

# The SRAM layouts hold empty placeholder cells of the bit-cell kit
EMPTY_ALLOWED = "RM_IHPSG13_"


def fail(message):
    print(f"gds: FAIL: {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    return path


# Locate the inputs
if "def_file" not in globals() or "gds_file" not in globals():
    fail("give -rd def_file=FILE -rd gds_file=FILE")
kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2")
cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
srams = os.path.join(kit, "libs.ref", "sg13g2_sram")
lef_files = [need(os.path.join(cells, "lef", "sg13g2_tech.lef")),
             need(os.path.join(cells, "lef", "sg13g2_stdcell.lef"))]
lef_files += [need(os.path.join(srams, "lef", f"{name}.lef")) for name in MACROS]
gds_inputs = [need(os.path.join(cells, "gds", "sg13g2_stdcell.gds"))]
gds_inputs += [need(os.path.join(srams, "gds", f"{name}.gds")) for name in MACROS]
layer_map = need(os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map"))

# Read the kit's cell and SRAM layouts
libraries = []
for path in gds_inputs:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
    print(f"gds: read {path}, {library.cells()} cells")

# Read the DEF, taking every cell from the kit's layouts and never from its LEF
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.map_file = layer_map
config.read_lef_with_def = False
config.macro_layouts = libraries
config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(need(def_file), options)

# Check the top cell and that every placed cell has a layout
top = layout.top_cell()
if top is None or top.name != TOP:
    fail(f"top cell is {top.name if top else 'missing'}, expected {TOP}")
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() and not cell.name.startswith(EMPTY_ALLOWED):
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells have no layout: {sorted(empty)[:10]}")
instances = sum(1 for _ in top.each_inst())
if instances == 0:
    fail("the top cell places no instance")

# Write the merged layout
layout.write(gds_file)
size = os.path.getsize(gds_file)
print(f"gds: {TOP} with {instances} instances and {layout.cells()} cells, {size} bytes")
print(f"gds: wrote {gds_file}")
