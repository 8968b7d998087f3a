#!/usr/bin/env python3
"""Abstract obstruction cut."""

import re
import sys
from collections import defaultdict
from decimal import Decimal

from check_abstract_pins import AbstractError, overlaps, parse_abstract


def read_spacings(path):
    """Largest spacing of every routing layer, from SPACING and SPACINGTABLE.

    An obstruction stands for metal of any width and run length, so a pin
    needs the widest spacing that the layer's table asks for.
    """
    spacings = {}
    layer = None
    in_table = False
    with open(path) as lef:
        for raw in lef:
            line = raw.split("#", 1)[0].strip()
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer, in_table = words[1], False
            elif layer and words[:2] == ["END", layer]:
                layer, in_table = None, False
            elif layer is None:
                continue
            elif words[0] == "SPACING" and len(words) >= 2:
                spacings[layer] = max(spacings.get(layer, Decimal(words[1])), Decimal(words[1]))
            elif words[0] == "SPACINGTABLE":
                in_table = True
            elif in_table and words[0] == "WIDTH":
                values = [Decimal(value) for value in words[2:] if re.fullmatch(r"\d+(\.\d+)?", value)]
                if values:
                    spacings[layer] = max([spacings.get(layer, values[0])] + values)
            if in_table and line.endswith(";"):
                in_table = False
    return spacings


def subtract(box, cuts):
    """Rectangles that cover box less the union of cuts, merged band by band."""
    cuts = [(max(c[0], box[0]), max(c[1], box[1]), min(c[2], box[2]), min(c[3], box[3]))
            for c in cuts if overlaps(c, box)]
    edges = sorted({box[1], box[3]} | {c[1] for c in cuts} | {c[3] for c in cuts})
    pieces = []
    open_pieces = {}
    for bottom, top in zip(edges, edges[1:]):
        covered = sorted((c[0], c[2]) for c in cuts if c[1] <= bottom and c[3] >= top)
        free = []
        x = box[0]
        for left, right in covered:
            if left > x:
                free.append((x, left))
            x = max(x, right)
        if x < box[2]:
            free.append((x, box[2]))
        still_open = {}
        for span in free:
            still_open[span] = open_pieces.pop(span, bottom)
        for (left, right), start in open_pieces.items():
            pieces.append((left, start, right, bottom))
        open_pieces = still_open
    for (left, right), start in open_pieces.items():
        pieces.append((left, start, right, box[3]))
    return sorted(pieces, key=lambda piece: (piece[1], piece[0]))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: cut_abstract_obstructions.py TECH.lef CLOSED.lef OUT.lef")
    tech_path, in_path, out_path = sys.argv[1:]
    print(f"abstract cut: reading {in_path}")
    try:
        dbu, macro, size, pins, obstructions = parse_abstract(in_path)
    except (AbstractError, OSError) as error:
        sys.exit(f"abstract cut: FAIL, {error}")
    spacings = read_spacings(tech_path)
    places = len(str(dbu)) - 1

    def microns(value):
        return f"{Decimal(value) / dbu:.{places}f}".rstrip("0").rstrip(".")

    # Grow every pin shape by its layer's widest spacing
    cuts = defaultdict(list)
    for shapes in pins.values():
        for layer, box in shapes:
            if layer not in spacings:
                sys.exit(f"abstract cut: FAIL, no spacing for {layer} in {tech_path}")
            margin = int((spacings[layer] * dbu).to_integral_value())
            cuts[layer].append((box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin))

    # Cut the obstructions of the pin layers back around the grown shapes
    by_layer = defaultdict(list)
    for layer, box in obstructions:
        by_layer[layer].append(box)
    result = {}
    for layer, boxes in by_layer.items():
        if layer not in cuts:
            result[layer] = boxes
            continue
        result[layer] = [piece for box in boxes for piece in subtract(box, cuts[layer])]
        print(f"abstract cut: {layer} spacing {spacings[layer]} um, {len(cuts[layer])} pin shapes,"
              f" {len(boxes)} obstruction rectangles cut into {len(result[layer])}")

    # Copy the abstract with the new OBS section
    with open(in_path) as lef:
        lines = lef.read().splitlines()
    start = next(index for index, line in enumerate(lines) if line.strip() == "OBS")
    end = next(index for index in range(start, len(lines)) if lines[index].strip() == "END")
    section = ["  OBS"]
    for layer in result:
        section.append(f"    LAYER {layer} ;")
        for box in result[layer]:
            section.append("     RECT  " + " ".join(microns(value) for value in box) + " ;")
    section.append("  END")
    header = next(index for index, line in enumerate(lines) if not line.startswith("#"))
    note = [f"# OBS of the pin layers cut back by their spacing in {tech_path.rsplit('/', 1)[-1]}"
            " (scripts/cut_abstract_obstructions.py)"]
    with open(out_path, "w") as out:
        out.write("\n".join(lines[:header] + note + lines[header:start] + section + lines[end + 1:]) + "\n")
    print(f"abstract cut: wrote {out_path}")


if __name__ == "__main__":
    main()
