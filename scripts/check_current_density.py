#!/usr/bin/env python3
# Power grid current density check

import argparse
import os
import re
import sys
import time
from collections import defaultdict

BIN = 20000
# The analysis keeps one node in every 10 um of a shape at most, so a merged
# node can sit up to that far from the via it stands for.
MERGE_REACH_UM = 10.0
MOST_SHOWN = 30
BLOCKS = ("UNITS", "PROPERTYDEFINITIONS", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE")
HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
TEMPERATURE_NOTE = ("limits are the technology LEF's DCCURRENTDENSITY AVERAGE, which states no temperature; "
                    "the SG13G2 Process Specification (Rev. 1.2, section 2.15 Maximum Current Densities) gives "
                    "the same values for 11 years at 105 C")


class CheckError(Exception):
    pass


def progress(message):
    print(f"current density: {message}", flush=True)


def statements(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if words:
                yield number, words


def read_lef(paths):
    layers = {}
    order = []
    for path in paths:
        block = layer = None
        for number, words in statements(path):
            # The kit's LEF spells some keywords in mixed case (Via).
            key = words[0].upper()
            if block is not None:
                if key == "END" and words[1:2] == [block]:
                    block = None
            elif layer is not None:
                if key == "END" and words[1:2] == [layer["name"]]:
                    if layer["name"] not in layers:
                        order.append(layer["name"])
                    layers[layer["name"]] = layer
                    layer = None
                elif key == "TYPE":
                    layer["type"] = words[1]
                elif key == "DCCURRENTDENSITY" and words[1] == "AVERAGE":
                    try:
                        layer["limit"] = float(words[2])
                    except (IndexError, ValueError):
                        raise CheckError(f"{path}:{number}: {layer['name']} has a DCCURRENTDENSITY table, "
                                         "which this check does not read") from None
            elif key == "LAYER":
                layer = {"name": words[1], "type": None, "limit": None}
            elif key in BLOCKS:
                block = words[0] if key in ("UNITS", "PROPERTYDEFINITIONS") else words[1]
    for index, name in enumerate(order):
        layers[name]["index"] = index
    cuts = {}
    for index, name in enumerate(order):
        if layers[name]["type"] != "CUT":
            continue
        below = [other for other in order[:index] if layers[other]["type"] == "ROUTING"]
        above = [other for other in order[index + 1:] if layers[other]["type"] == "ROUTING"]
        if below and above:
            cuts[(below[-1], above[0])] = name
    return layers, cuts


def box(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def via_geometry(name, text, layers):
    """Cut count, bottom and top layers and their enclosure boxes of one VIAS entry."""
    fields = text.split("+")[1:]
    rule = {}
    rects = defaultdict(list)
    for field in fields:
        words = field.split()
        if not words:
            continue
        key = words[0]
        if key in ("RECT", "POLYGON"):
            points = [int(word) for word in words[2:] if re.fullmatch(r"-?\d+", word)]
            xs, ys = points[0::2], points[1::2]
            rects[words[1]].append(box(min(xs), min(ys), max(xs), max(ys)))
            if key == "POLYGON" and layers[words[1]]["type"] == "CUT":
                raise CheckError(f"via {name} has a polygon cut")
        else:
            rule[key] = words[1:]
    if "PATTERN" in rule:
        raise CheckError(f"via {name} leaves cuts out with a PATTERN")
    if "VIARULE" in rule:
        bottom, cut, top = rule["LAYERS"]
        width, height = (int(value) for value in rule["CUTSIZE"])
        space_x, space_y = (int(value) for value in rule["CUTSPACING"])
        rows, columns = (int(value) for value in rule.get("ROWCOL", ["1", "1"]))
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in rule["ENCLOSURE"])
        origin_x, origin_y = (int(value) for value in rule.get("ORIGIN", ["0", "0"]))
        offsets = [int(value) for value in rule.get("OFFSET", ["0", "0", "0", "0"])]
        span_x = columns * width + (columns - 1) * space_x
        span_y = rows * height + (rows - 1) * space_y
        cut_box = (origin_x - span_x // 2, origin_y - span_y // 2, origin_x + span_x - span_x // 2,
                   origin_y + span_y - span_y // 2)
        def enclosure(dx, dy, shift_x, shift_y):
            return (cut_box[0] - dx + shift_x, cut_box[1] - dy + shift_y,
                    cut_box[2] + dx + shift_x, cut_box[3] + dy + shift_y)
        return {"cut": cut, "bottom": bottom, "top": top, "cuts": rows * columns,
                "bottom_box": enclosure(bottom_x, bottom_y, offsets[0], offsets[1]),
                "top_box": enclosure(top_x, top_y, offsets[2], offsets[3])}
    unknown = [layer for layer in rects if layer not in layers]
    if unknown:
        raise CheckError(f"via {name}: layer {unknown[0]} is not in the LEF")
    metals = sorted((layer for layer in rects if layers[layer]["type"] == "ROUTING"), key=lambda layer: layers[layer]["index"])
    cut_layers = [layer for layer in rects if layers[layer]["type"] == "CUT"]
    if len(cut_layers) != 1 or len(metals) != 2:
        raise CheckError(f"via {name} does not have one cut layer between two metal layers")

    def outline(layer):
        shapes = rects[layer]
        return (min(r[0] for r in shapes), min(r[1] for r in shapes), max(r[2] for r in shapes), max(r[3] for r in shapes))
    return {"cut": cut_layers[0], "bottom": metals[0], "top": metals[1], "cuts": len(rects[cut_layers[0]]),
            "bottom_box": outline(metals[0]), "top_box": outline(metals[1])}


def read_cell_lefs(paths, dbu_of_lef=1000):
    """Supply-like pin rectangles of every macro, in LEF database units."""
    masters = {}
    for path in paths:
        master = pin = layer = None
        skip = properties = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                key = words[0]
                if properties:
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if master is None:
                    properties = key == "PROPERTYDEFINITIONS"
                    if key == "MACRO":
                        master = {"size": None, "origin": (0, 0), "pins": defaultdict(list)}
                        masters[words[1]] = master
                        name = words[1]
                    continue
                if key == "END" and len(words) > 1 and words[1] == name:
                    master = None
                elif key == "SIZE":
                    master["size"] = (round(float(words[1]) * dbu_of_lef), round(float(words[3]) * dbu_of_lef))
                elif key == "ORIGIN":
                    master["origin"] = (round(float(words[1]) * dbu_of_lef), round(float(words[2]) * dbu_of_lef))
                elif key == "PIN":
                    pin = words[1]
                elif key == "OBS":
                    skip = True
                elif key == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif key == "END" and len(words) == 1 and skip:
                    skip = False
                elif key == "LAYER" and pin is not None:
                    layer = words[1]
                elif key in ("RECT", "POLYGON") and pin is not None and not skip:
                    if key == "POLYGON":
                        raise CheckError(f"{path}:{number}: pin {pin} of {name} is a polygon, which this check does not read")
                    values = [round(float(word) * dbu_of_lef) for word in words[1:5]]
                    master["pins"][pin].append((layer, box(*values)))
    return masters


def place_rect(rect, x, y, orient, size):
    width, height = size
    a0, b0, a1, b1 = rect
    corners = []
    for a, b in ((a0, b0), (a1, b1)):
        corners.append({
            "N": (x + a, y + b), "S": (x + width - a, y + height - b),
            "FN": (x + width - a, y + b), "FS": (x + a, y + height - b),
            "W": (x + height - b, y + a), "E": (x + b, y + width - a),
            "FW": (x + b, y + a), "FE": (x + height - b, y + width - a),
        }[orient])
    return box(corners[0][0], corners[0][1], corners[1][0], corners[1][1])


class Grid:
    """Boxes of one net and layer, found by the points they hold."""

    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, item, area):
        for bx in range(area[0] // BIN, area[2] // BIN + 1):
            for by in range(area[1] // BIN, area[3] // BIN + 1):
                self.bins[(bx, by)].append((area, item))

    def find(self, x, y):
        return [item for area, item in self.bins.get((x // BIN, y // BIN), ())
                if area[0] <= x <= area[2] and area[1] <= y <= area[3]]

    def near(self, x, y, reach):
        found = {}
        for bx in range((x - reach) // BIN, (x + reach) // BIN + 1):
            for by in range((y - reach) // BIN, (y + reach) // BIN + 1):
                for area, item in self.bins.get((bx, by), ()):
                    distance = max(area[0] - x, 0, x - area[2]) + max(area[1] - y, 0, y - area[3])
                    if distance <= reach:
                        found[id(item)] = (distance, item)
        return found


def read_def(path, nets, layers, cuts, masters):
    wires = defaultdict(Grid)
    vias = defaultdict(Grid)
    via_list = defaultdict(list)
    taps = defaultdict(list)
    rails = defaultdict(int)
    dbu = None
    definitions = {}
    components = []
    pins = defaultdict(list)
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if match := re.match(r"UNITS DISTANCE MICRONS (\d+) ;", stripped):
                    dbu = int(match.group(1))
                elif re.match(r"VIAS \d+ ;", stripped):
                    section = "VIAS"
                elif re.match(r"SPECIALNETS \d+ ;", stripped):
                    section = "SPECIALNETS"
                elif re.match(r"COMPONENTS \d+ ;", stripped):
                    section = "COMPONENTS"
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if not text.startswith("- "):
                raise CheckError(f"{path}: cannot read the {section} statement '{text[:80]}'")
            name = text.split()[1]
            if section == "VIAS":
                definitions[name] = via_geometry(name, text[:-1], layers)
            elif section == "COMPONENTS":
                if match := re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text):
                    components.append((name, text.split()[2], int(match.group(1)), int(match.group(2)), match.group(3)))
            elif name in nets:
                head = re.split(r"\+ ", text, maxsplit=1)[0]
                pins[name] = re.findall(r"\( (\S+) (\S+) \)", head)
                read_special_net(name, text[:-1], definitions, layers, cuts, wires, vias, via_list, taps, rails)
    if dbu is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS line")
    missing = [net for net in nets if not any(key[0] == net for key in wires)]
    if missing:
        raise CheckError(f"{path}: no special wiring for {' '.join(missing)}")
    placed = place_pins(components, pins, masters, dbu, layers, wires)

    # The analysis merges an array's nodes into the metal around it, so each
    # array claims the shapes under its center on both of its layers.
    for net, arrays in via_list.items():
        for array in arrays:
            for side in ("bottom", "top"):
                shapes = wires[(net, array[side])].find(array["x"], array["y"])
                array[side + "_claim"] = [shape["box"] for shape in shapes]
    return dbu, wires, vias, via_list, taps, rails, placed


def place_pins(components, pins, masters, dbu, layers, wires):
    """Add the supply pins of the placed cells and macros, which the analysis merges with the grid."""
    placed = 0
    for net, terminals in pins.items():
        every = {pin for component, pin in terminals if component == "*"}
        chosen = defaultdict(set)
        for component, pin in terminals:
            if component != "*":
                chosen[component].add(pin)
        for name, master_name, x, y, orient in components:
            master = masters.get(master_name)
            wanted = every | chosen.get(name, set())
            if master is None or not wanted & master["pins"].keys():
                continue
            if master["size"] is None:
                raise CheckError(f"cell {master_name} has no SIZE")
            scale = dbu / 1000
            size = (round(master["size"][0] * scale), round(master["size"][1] * scale))
            for pin in wanted & master["pins"].keys():
                for layer, rect in master["pins"][pin]:
                    if layer not in layers or layers[layer]["type"] != "ROUTING":
                        continue
                    rect = tuple(round(value * scale) for value in
                                 (rect[0] + master["origin"][0], rect[1] + master["origin"][1],
                                  rect[2] + master["origin"][0], rect[3] + master["origin"][1]))
                    area = place_rect(rect, x, y, orient, size)
                    wires[(net, layer)].add({"net": net, "layer": layer, "box": area, "what": f"pin {pin} of {name}",
                                             "width": min(area[2] - area[0], area[3] - area[1])}, area)
                    placed += 1
    return placed


def read_special_net(net, text, definitions, layers, cuts, wires, vias, via_list, taps, rails):
    body = re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)\b", text)
    paths = []
    for part in body[1:]:
        paths.extend(part.split(" NEW "))
    for path in paths:
        words = re.sub(r"\+ (?:SHAPE|MASK|STYLE) \S+", "", path).replace("(", " ( ").replace(")", " ) ").split()
        # the net's own options follow the last path
        for stop, word in enumerate(words):
            if word == "+":
                words = words[:stop]
                break
        if len(words) < 2:
            raise CheckError(f"special wiring of {net}: cannot read '{path.strip()[:80]}'")
        layer, width = words[0], int(words[1])
        if layer not in layers:
            raise CheckError(f"special wiring of {net}: layer {layer} is not in the LEF")
        points = []
        last = [None, None]
        via_name = None
        index = 2
        while index < len(words):
            if words[index] == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                point = [last[axis] if values[axis] == "*" else int(values[axis]) for axis in range(2)]
                points.append(tuple(point))
                last = point
                index = close + 1
            elif words[index] == "DO":
                raise CheckError(f"special wiring of {net}: via arrays by DO ... BY are not read ('{path.strip()[:80]}')")
            else:
                via_name = words[index]
                index += 1
        if via_name is not None:
            if via_name not in definitions:
                raise CheckError(f"special wiring of {net}: via {via_name} is not in the VIAS section")
            place_via(net, via_name, definitions[via_name], points[-1], cuts, wires, vias, via_list)
        half = width // 2
        kind = "rail" if "FOLLOWPIN" in path else "tap" if layer == "TopMetal2" else "strap"
        for start, end in zip(points, points[1:]):
            area = box(start[0] - half, start[1] - half, end[0] + half, end[1] + half)
            if start[1] == end[1]:
                area = box(start[0], start[1] - half, end[0], end[1] + half)
            elif start[0] == end[0]:
                area = box(start[0] - half, start[1], end[0] + half, end[1])
            shape = {"net": net, "layer": layer, "box": area, "what": kind,
                     "width": min(area[2] - area[0], area[3] - area[1])}
            wires[(net, layer)].add(shape, area)
            if layer == "TopMetal2":
                taps[net].append(shape)
            if "FOLLOWPIN" in path:
                rails[layer] += 1


def place_via(net, name, definition, point, cuts, wires, vias, via_list):
    x, y = point
    bottom, top = definition["bottom"], definition["top"]
    bottom_box, top_box = definition["bottom_box"], definition["top_box"]
    if cuts.get((bottom, top)) != definition["cut"]:
        raise CheckError(f"via {name}: {definition['cut']} does not join {bottom} and {top} in the LEF")
    array = {"net": net, "name": name, "cut": definition["cut"], "cuts": definition["cuts"], "x": x, "y": y,
             "bottom": bottom, "top": top, "current": 0.0, "rows": 0,
             "bottom_box": (bottom_box[0] + x, bottom_box[1] + y, bottom_box[2] + x, bottom_box[3] + y),
             "top_box": (top_box[0] + x, top_box[1] + y, top_box[2] + x, top_box[3] + y)}
    via_list[net].append(array)
    for layer, area in ((bottom, array["bottom_box"]), (top, array["top_box"])):
        vias[(net, layer)].add(array, area)
        wires[(net, layer)].add({"net": net, "layer": layer, "box": area, "what": f"via {name}",
                                 "width": min(area[2] - area[0], area[3] - area[1])}, area)


def read_currents(path, net, dbu, layers, cuts, wires, vias, scale, result):
    started = time.monotonic()
    reach = round(MERGE_REACH_UM * dbu)
    rows = 0
    with open(path) as handle:
        header = handle.readline().strip()
        if header != HEADER:
            raise CheckError(f"{path}:1: unexpected header '{header[:80]}'")
        for number, line in enumerate(handle, 2):
            fields = line.strip().split(",")
            try:
                if len(fields) != 7:
                    raise ValueError
                layer0, layer1 = fields[0], fields[3]
                x0, y0, x1, y1 = (round(float(fields[index]) * dbu) for index in (1, 2, 4, 5))
                amperes = float(fields[6])
                if not amperes >= 0.0 or amperes == float("inf"):
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()[:80]}'") from None
            rows += 1
            milliamperes = amperes * 1000.0 * scale
            for layer in (layer0, layer1):
                if layer not in layers:
                    raise CheckError(f"{path}:{number}: layer {layer} is not in the LEF")
            if layer0 == layer1:
                judge_segment(net, layer0, (x0, y0), (x1, y1), milliamperes, wires, result, path, number)
                continue
            if layers[layer0]["index"] > layers[layer1]["index"]:
                layer0, layer1, x0, y0, x1, y1 = layer1, layer0, x1, y1, x0, y0
            if (layer0, layer1) not in cuts:
                raise CheckError(f"{path}:{number}: no cut layer joins {layer0} and {layer1} in the LEF")
            add_via_row(net, layer0, layer1, (x0, y0), (x1, y1), milliamperes, vias, reach, result, path, number)
    if rows == 0:
        raise CheckError(f"{path}: no rows")
    progress(f"{path}: {rows} rows of {net} read in {time.monotonic() - started:.1f} s")
    return rows


def judge_segment(net, layer, start, end, milliamperes, wires, result, path, number):
    grid = wires.get((net, layer))
    at_start = grid.find(*start) if grid else []
    at_end = grid.find(*end) if grid else []
    both = [shape for shape in at_start if any(shape is other for other in at_end)]
    if both:
        shape = max(both, key=lambda item: item["width"])
    elif at_start and at_end:
        shape = min(max(at_start, key=lambda item: item["width"]), max(at_end, key=lambda item: item["width"]),
                    key=lambda item: item["width"])
    else:
        result["unmapped"][(net, layer, "segment")].append((path, number, start, end, milliamperes))
        return
    result["segments"][layer].append((milliamperes, shape["width"], net, start, end, shape["what"]))


def add_via_row(net, bottom, top, low, high, milliamperes, vias, reach, result, path, number):
    def matching(layer, point):
        grid = vias.get((net, layer))
        found = grid.near(*point, reach) if grid else {}
        return {key: value[1] for key, value in found.items() if value[1]["bottom"] == bottom and value[1]["top"] == top}

    def distance(point, areas):
        return min(max(area[0] - point[0], 0, point[0] - area[2]) + max(area[1] - point[1], 0, point[1] - area[3])
                   for area in areas)
    below = matching(bottom, low)
    above = matching(top, high)
    # The analysis merges the nodes of nearby cuts and wires, so the two ends
    # of a via row can lie off its array; take the array nearest to both.
    middle = ((low[0] + high[0]) / 2, (low[1] + high[1]) / 2)
    candidates = []
    for key in below.keys() & above.keys():
        array = below[key]
        candidates.append((distance(low, array["bottom_claim"]) + distance(high, array["top_claim"]),
                           abs(array["x"] - middle[0]) + abs(array["y"] - middle[1]), array))
    if not candidates:
        result["unmapped"][(net, f"{bottom}-{top}", "via")].append((path, number, low, high, milliamperes))
        return
    array = min(candidates, key=lambda item: item[:2])[2]
    array["current"] += milliamperes
    array["rows"] += 1


def microns(value, dbu):
    return f"{value / dbu:.3f}"


def place(point, dbu):
    return f"({microns(point[0], dbu)}, {microns(point[1], dbu)})"


def limit_of(layers, layer, problems):
    limit = layers[layer]["limit"]
    if limit is None:
        problems.append(f"{layer} carries current but has no DCCURRENTDENSITY AVERAGE in the LEF")
    return limit


def overlapping(array, others):
    area = array["bottom_box"]
    return any(other is not array and other["net"] == array["net"] and other["rows"]
               and other["bottom_box"][0] < area[2] and other["bottom_box"][2] > area[0]
               and other["bottom_box"][1] < area[3] and other["bottom_box"][3] > area[1]
               for other in others)


def judge(layers, dbu, via_list, taps, result, problems):
    over = 0
    lines = []

    # wires
    lines.append(f"{'layer':<10} {'limit mA/um':>11} {'segments':>9} {'worst':>7} {'mA':>9} {'width um':>9}  net  place (um)")
    for layer in sorted(result["segments"], key=lambda name: layers[name]["index"]):
        segments = result["segments"][layer]
        loaded = [segment for segment in segments if segment[0] > 0.0]
        if not loaded:
            lines.append(f"{layer:<10} {'':>11} {len(segments):>9} {'0':>7}  no current")
            continue
        limit = limit_of(layers, layer, problems)
        if limit is None:
            continue
        ratios = [(current / (width / dbu * limit), current, width, net, start, end, what)
                  for current, width, net, start, end, what in loaded]
        ratios.sort(key=lambda item: -item[0])
        over += sum(1 for ratio in ratios if ratio[0] > 1.0)
        ratio, current, width, net, start, end, what = ratios[0]
        lines.append(f"{layer:<10} {limit:>11g} {len(segments):>9} {ratio:>7.3f} {current:>9.4f} {microns(width, dbu):>9}"
                     f"  {net}  {place(start, dbu)} to {place(end, dbu)}, {what}")
        for ratio, current, width, net, start, end, what in ratios:
            if ratio <= 1.0:
                break
            problems.append(f"{layer} {net} {place(start, dbu)} to {place(end, dbu)} ({what}): {current:.4f} mA in "
                            f"{microns(width, dbu)} um, {ratio:.3f} of the limit")

    # via arrays, their current shared evenly among the cuts
    lines.append("")
    lines.append(f"{'cut layer':<10} {'limit mA':>11} {'arrays':>9} {'worst':>7} {'mA/cut':>9} {'cuts':>9}  net  array center (um)")
    arrays = defaultdict(list)
    for net in via_list:
        for array in via_list[net]:
            arrays[array["cut"]].append(array)
    for cut in sorted(arrays, key=lambda name: layers[name]["index"]):
        loaded = [array for array in arrays[cut] if array["current"] > 0.0]
        if not loaded:
            lines.append(f"{cut:<10} {'':>11} {len(arrays[cut]):>9} {'0':>7}  no current")
            continue
        limit = limit_of(layers, cut, problems)
        if limit is None:
            continue
        ratios = [(array["current"] / array["cuts"] / limit, array) for array in loaded]
        ratio, array = max(ratios, key=lambda item: item[0])
        lines.append(f"{cut:<10} {limit:>11g} {len(arrays[cut]):>9} {ratio:>7.3f} {array['current'] / array['cuts']:>9.4f}"
                     f" {array['cuts']:>9}  {array['net']}  {place((array['x'], array['y']), dbu)}")
        for ratio, array in sorted(ratios, key=lambda item: -item[0]):
            if ratio <= 1.0:
                break
            over += 1
            problems.append(f"{cut} {array['net']} array {array['name']} at {place((array['x'], array['y']), dbu)}: "
                            f"{array['current'] / array['cuts']:.4f} mA per cut, {ratio:.3f} of the limit")
        idle = [array for array in arrays[cut] if not array["rows"]]
        if idle:
            # The analysis merges an array that overlaps another one into it.
            shared = [array for array in idle if overlapping(array, arrays[cut])]
            lines.append(f"{'':<10} {len(shared)} of {len(arrays[cut])} arrays overlap another array that carries their rows")
            for array in idle:
                if array not in shared:
                    problems.append(f"{cut} {array['net']} array {array['name']} at {place((array['x'], array['y']), dbu)} "
                                    "has no row in the analysis")

    # taps, fed by the TopVia2 arrays under them
    lines.append("")
    lines.append(f"{'tap':<10} {'limit mA':>11} {'arrays':>9} {'worst':>7} {'mA':>9} {'width um':>9}  x span (um)")
    for net in sorted(taps):
        for tap in sorted(taps[net], key=lambda shape: shape["box"][0]):
            area = tap["box"]
            under = [array for array in via_list[net] if array["top"] == tap["layer"]
                     and array["top_box"][0] < area[2] and array["top_box"][2] > area[0]
                     and array["top_box"][1] < area[3] and array["top_box"][3] > area[1]]
            current = sum(array["current"] for array in under)
            limit = limit_of(layers, tap["layer"], problems) if current > 0.0 else layers[tap["layer"]]["limit"]
            if limit is None:
                continue
            ratio = current / (tap["width"] / dbu * limit)
            lines.append(f"{net:<10} {tap['width'] / dbu * limit:>11g} {len(under):>9} {ratio:>7.3f} {current:>9.4f}"
                         f" {microns(tap['width'], dbu):>9}  {microns(area[0], dbu)} to {microns(area[2], dbu)}")
            if ratio > 1.0:
                over += 1
                problems.append(f"{net} tap at x {microns(area[0], dbu)} to {microns(area[2], dbu)}: {current:.4f} mA, "
                                f"{ratio:.3f} of the limit")
    return lines, over


def main():
    parser = argparse.ArgumentParser(description="Compare the power grid's segment and via currents with the LEF's limits.")
    parser.add_argument("currents", nargs="+", help="NET.current.csv files of the static IR analysis")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--lef", required=True, action="append",
                        help="technology LEF, and the LEFs of the cells and macros whose supply pins join the grid")
    parser.add_argument("--scale", type=float, required=True, help="factor on every current")
    arguments = parser.parse_args()

    started = time.monotonic()
    problems = []
    try:
        if not arguments.scale > 0.0:
            raise CheckError(f"--scale {arguments.scale} is not positive")
        for path in arguments.lef + [arguments.def_file] + arguments.currents:
            if not os.path.isfile(path):
                raise CheckError(f"{path} does not exist")
        nets = {}
        for path in arguments.currents:
            match = re.fullmatch(r"(.+)\.current\.csv", os.path.basename(path))
            if not match:
                raise CheckError(f"{path}: the net is not named by a NET.current.csv file name")
            nets[match.group(1)] = path
        progress(f"{' '.join(arguments.currents)} at {arguments.scale:g} times the analyzed currents")
        progress(TEMPERATURE_NOTE)

        layers, cuts = read_lef(arguments.lef)
        progress(f"{len(layers)} layers read from {' '.join(arguments.lef)}")
        masters = read_cell_lefs(arguments.lef)
        progress(f"{len(masters)} cells and macros read")
        dbu, wires, vias, via_list, taps, rails, placed = read_def(arguments.def_file, nets, layers, cuts, masters)
        progress(f"{arguments.def_file}: {sum(len(arrays) for arrays in via_list.values())} via arrays, "
                 f"{sum(len(shapes) for shapes in taps.values())} taps, {sum(rails.values())} rails, "
                 f"{placed} supply pin shapes of placed cells and macros")

        result = {"segments": defaultdict(list), "unmapped": defaultdict(list)}
        for net, path in nets.items():
            read_currents(path, net, dbu, layers, cuts, wires, vias, arguments.scale, result)

        for (net, layer, kind), rows in sorted(result["unmapped"].items()):
            problems.append(f"{len(rows)} {kind} rows of {net} on {layer} lie in no DEF shape of the net")
            for path, number, start, end, current in rows[:3]:
                problems.append(f"  {path}:{number}: {place(start, dbu)} to {place(end, dbu)}, {current:.4f} mA")
        lines, over = judge(layers, dbu, via_list, taps, result, problems)
    except CheckError as problem:
        print(f"current density: FAIL: {problem}")
        return 1
    except OSError as problem:
        print(f"current density: FAIL: {problem}")
        return 1

    for line in lines:
        print(line)
    elapsed = time.monotonic() - started
    if problems:
        for line in problems[:MOST_SHOWN]:
            print(f"  {line}")
        if len(problems) > MOST_SHOWN:
            print(f"  ({len(problems) - MOST_SHOWN} more)")
        listed = f"{len(problems)} problem" + ("s" if len(problems) != 1 else "")
        print(f"current density: FAIL: {over} over the limit, {listed} ({elapsed:.0f} s)")
        return 1
    print(f"current density: PASS at {arguments.scale:g} times the analyzed currents ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
