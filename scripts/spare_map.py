#!/usr/bin/env python3
"""Spare-cell map of a final DEF."""

import argparse
import csv
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;")
SPARE = re.compile(r"^spare_(g\d+_\d+|f\d+|ctrl\d+)_([a-z0-9]+)_(\d+)$")
REVISION = re.compile(r"^u_ctrl\.g_revision\\\[(\d+)\\\]\.")
ALTERNATE = re.compile(r"^revision_alt_(\d+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("out", help="CSV file to write")
    arguments = parser.parse_args()

    # Read the placed spare cells and revision ties
    dbu = None
    rows = []
    with open(arguments.def_file) as stream:
        for line in stream:
            if match := UNITS.match(line):
                dbu = int(match.group(1))
                continue
            match = COMPONENT.match(line)
            if not match:
                continue
            name, cell, status, x, y, orientation = match.groups()
            if spare := SPARE.match(name):
                group, kind = spare.group(1), spare.group(2)
            elif revision := REVISION.match(name):
                group, kind = "revision", f"bit {revision.group(1)}"
            elif alternate := ALTERNATE.match(name):
                group, kind = "revision", f"bit {alternate.group(1)} other kind"
            else:
                continue
            rows.append((group, name.replace("\\", ""), cell, kind, status, int(x), int(y), orientation))
    if dbu is None:
        print(f"spare map: no UNITS line in {arguments.def_file}", file=sys.stderr)
        return 1
    if not rows:
        print(f"spare map: no spare cells in {arguments.def_file}", file=sys.stderr)
        return 1
    loose = [row[1] for row in rows if row[4] != "FIXED"]
    if loose:
        print(f"spare map: {len(loose)} spare cells are not fixed, first {loose[0]}", file=sys.stderr)
        return 1

    # Write one line a cell, clusters in name order
    with open(arguments.out, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["cluster", "instance", "cell", "kind", "x_um", "y_um", "orientation"])
        for group, name, cell, kind, status, x, y, orientation in sorted(rows):
            writer.writerow([group, name, cell, kind, f"{x / dbu:.3f}", f"{y / dbu:.3f}", orientation])
    clusters = len({row[0] for row in rows if row[0] != "revision"})
    revision = sum(1 for row in rows if row[0] == "revision")
    print(f"spare map: {len(rows) - revision} spare cells in {clusters} clusters and {revision} revision ties "
          f"written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
