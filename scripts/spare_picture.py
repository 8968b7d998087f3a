#!/usr/bin/env python3
"""Picture of the spare clusters over the outline and macros of a DEF."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

DIEAREA = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
MACRO = re.compile(r"^RM_IHPSG13_1P_(\d+)x(\d+)_")
SIZE = re.compile(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                if line.startswith("MACRO "):
                    name = line.split()[1]
                elif name and (match := SIZE.match(line)):
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs")
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()
    sizes = lef_sizes(arguments.lef)

    # Read the outline, macros and spare cells
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "macro", "spare", "revision"], 1)}
    counts = {"macro": 0, "spare": 0, "revision": 0}
    with open(arguments.def_file) as stream:
        for line in stream:
            if match := DIEAREA.match(line):
                x0, y0, x1, y1 = map(int, match.groups())
                top.shapes(layers["die"]).insert(db.Box(x0, y0, x1, y1))
                continue
            match = COMPONENT.match(line)
            if not match:
                continue
            name, cell = match.group(1), match.group(2)
            if MACRO.match(cell):
                kind = "macro"
            elif name.startswith("spare_"):
                kind = "spare"
            elif name.startswith("revision_alt_") or name.startswith("u_ctrl.g_revision"):
                kind = "revision"
            else:
                continue
            if cell not in sizes:
                print(f"spare picture: no LEF size for {cell}", file=sys.stderr)
                return 1
            width, height = sizes[cell]
            x, y = int(match.group(4)), int(match.group(5))
            if match.group(6) in ("E", "W", "FE", "FW"):
                width, height = height, width
            # Draw small cells bigger, so that a cluster shows at this scale
            grow = 0 if kind == "macro" else 1500
            top.shapes(layers[kind]).insert(db.Box(x - grow, y - grow, x + round(width * 1000) + grow,
                                                   y + round(height * 1000) + grow))
            counts[kind] += 1
    if not counts["spare"]:
        print(f"spare picture: no spare cells in {arguments.def_file}", file=sys.stderr)
        return 1

    # Draw and save
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    colors = {"die": 0xf0f0f0, "macro": 0x7090c0, "spare": 0xd03020, "revision": 0x20a040}
    for name in ["die", "macro", "spare", "revision"]:
        layer = layers[name]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = colors[name]
        properties.frame_color = colors[name]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = round(arguments.width * top.bbox().height() / top.bbox().width())
    view.save_image(arguments.image, arguments.width, height)
    print(f"spare picture: {counts['spare']} spare cells, {counts['revision']} revision ties and "
          f"{counts['macro']} macros drawn to {arguments.image}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
