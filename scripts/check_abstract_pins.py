#!/usr/bin/env python3
"""Abstract pin access check."""

import re
import sys
from collections import defaultdict
from decimal import Decimal

NUMBER = r"-?\d+(?:\.\d+)?"
RECT = re.compile(rf"RECT\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*;$")
LAYER = re.compile(r"LAYER\s+(\S+)\s*;$")

TOP_STATEMENTS = [
    re.compile(r"VERSION\s+\S+\s*;$"),
    re.compile(r'BUSBITCHARS\s+"\S+"\s*;$'),
    re.compile(r'DIVIDERCHAR\s+"\S+"\s*;$'),
]
MACRO_STATEMENTS = [
    re.compile(rf"FOREIGN\s+\S+(?:\s+{NUMBER}\s+{NUMBER})?\s*;$"),
    re.compile(r"CLASS\s+\S+(?:\s+\S+)?\s*;$"),
    re.compile(rf"ORIGIN\s+{NUMBER}\s+{NUMBER}\s*;$"),
    re.compile(r"SYMMETRY(?:\s+[XY]|\s+R90)+\s*;$"),
]
PIN_STATEMENTS = [
    re.compile(r"DIRECTION\s+(INPUT|OUTPUT|INOUT|FEEDTHRU)(?:\s+TRISTATE)?\s*;$"),
    re.compile(r"USE\s+(SIGNAL|POWER|GROUND|CLOCK|ANALOG|SCAN|RESET|TIEOFF)\s*;$"),
    re.compile(r"SHAPE\s+\S+\s*;$"),
    re.compile(r"ANTENNAMODEL\s+\S+\s*;$"),
    re.compile(rf"ANTENNA[A-Z]+\s+{NUMBER}(?:\s+LAYER\s+\S+)?\s*;$"),
]


class AbstractError(Exception):
    pass


def parse_abstract(path):
    dbu = None
    macro = None
    size = None
    pins = defaultdict(list)
    obstructions = []
    has_obs = False
    has_end_library = False
    context = "top"
    pin = None
    layer = None

    def to_dbu(values, number):
        if dbu is None:
            raise AbstractError(f"line {number}: coordinates before DATABASE MICRONS")
        return tuple(int((Decimal(value) * dbu).to_integral_value()) for value in values)

    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            parsed = False

            if context == "top":
                if any(pattern.match(line) for pattern in TOP_STATEMENTS):
                    parsed = True
                elif line == "UNITS":
                    context, parsed = "units", True
                elif words[0] == "MACRO" and len(words) == 2 and macro is None:
                    macro = words[1]
                    context, parsed = "macro", True
                elif line == "END LIBRARY":
                    has_end_library, parsed = True, True
                    context = "done"

            elif context == "units":
                match = re.match(r"DATABASE\s+MICRONS\s+(\d+)\s*;$", line)
                if match:
                    dbu, parsed = int(match.group(1)), True
                elif line == "END UNITS":
                    context, parsed = "top", True

            elif context == "macro":
                match = re.match(rf"SIZE\s+({NUMBER})\s+BY\s+({NUMBER})\s*;$", line)
                if match:
                    size, parsed = to_dbu(match.groups(), number), True
                elif any(pattern.match(line) for pattern in MACRO_STATEMENTS):
                    parsed = True
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    pins.setdefault(pin, [])
                    context, parsed = "pin", True
                elif line == "OBS":
                    has_obs, layer = True, None
                    context, parsed = "obs", True
                elif line == f"END {macro}":
                    context, parsed = "top", True

            elif context == "pin":
                if any(pattern.match(line) for pattern in PIN_STATEMENTS):
                    parsed = True
                elif line == "PORT":
                    layer = None
                    context, parsed = "port", True
                elif line == f"END {pin}":
                    context, parsed = "macro", True

            elif context in ("port", "obs"):
                match_layer = LAYER.match(line)
                match_rect = RECT.match(line)
                if match_layer:
                    layer, parsed = match_layer.group(1), True
                elif match_rect:
                    if layer is None:
                        raise AbstractError(f"line {number}: RECT before LAYER")
                    box = to_dbu(match_rect.groups(), number)
                    if context == "port":
                        pins[pin].append((layer, box))
                    else:
                        obstructions.append((layer, box))
                    parsed = True
                elif line == "END":
                    context, parsed = ("pin" if context == "port" else "macro"), True

            if not parsed:
                raise AbstractError(f"line {number}: cannot parse in {context}: {line}")

    missing = []
    if dbu is None:
        missing.append("UNITS with DATABASE MICRONS")
    if macro is None:
        missing.append("MACRO")
    if size is None:
        missing.append("SIZE")
    if not pins:
        missing.append("PIN")
    if not has_obs:
        missing.append("OBS")
    if not has_end_library:
        missing.append("END LIBRARY")
    if missing:
        raise AbstractError("missing " + ", ".join(missing))
    empty = [name for name, shapes in pins.items() if not shapes]
    if empty:
        raise AbstractError("pins without a shape: " + " ".join(sorted(empty)))
    return dbu, macro, size, pins, obstructions


def microns(box, dbu):
    places = len(str(dbu)) - 1
    return " ".join(f"{Decimal(value) / dbu:.{places}f}".rstrip("0").rstrip(".") for value in box)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_abstract_pins.py ABSTRACT.lef")
    path = sys.argv[1]
    print(f"abstract check: reading {path}")
    try:
        dbu, macro, size, pins, obstructions = parse_abstract(path)
    except (AbstractError, OSError) as error:
        print(f"abstract check: FAIL, {error}")
        return 1

    # Summarize the pins and obstructions by layer
    pin_layers = defaultdict(int)
    for shapes in pins.values():
        for layer, _ in shapes:
            pin_layers[layer] += 1
    obstruction_layers = defaultdict(list)
    for layer, box in obstructions:
        obstruction_layers[layer].append(box)
    print(f"abstract check: {macro} {size[0] / dbu:g} x {size[1] / dbu:g} um, {len(pins)} pins")
    for layer, count in sorted(pin_layers.items()):
        print(f"abstract check: {count} pin shapes on {layer}")
    for layer, boxes in sorted(obstruction_layers.items()):
        print(f"abstract check: {len(boxes)} obstruction rectangles on {layer}")

    # Report every pin shape that an obstruction of its layer covers
    found = 0
    for name, shapes in sorted(pins.items()):
        for layer, box in shapes:
            for obstruction in obstruction_layers.get(layer, []):
                if overlaps(box, obstruction):
                    found += 1
                    print(f"abstract check: pin {name} {layer} ({microns(box, dbu)})"
                          f" overlaps obstruction ({microns(obstruction, dbu)})")
    if found:
        print(f"abstract check: FAIL, {found} overlaps of a pin shape with an obstruction")
        return 1
    print("abstract check: PASS, no pin shape overlaps an obstruction")
    return 0


if __name__ == "__main__":
    sys.exit(main())
