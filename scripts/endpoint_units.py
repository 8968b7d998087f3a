#!/usr/bin/env python3
"""Group an endpoint report (report_checks -format end) by design unit.

A unit is the first level of the endpoint's hierarchical name, and the second
level inside the correlator (u_correlator.u_freq, u_correlator.g_segment[3]).
Every line of the report must parse: a line that does not is an error.
"""

import argparse
import re
import sys

ROW = re.compile(r"^(\S+) \((\S+)\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)(?: \((VIOLATED|MET)\))?$")
HEADER = re.compile(r"^(max_delay/setup|recovery|setup|max_delay) group \S+$|^\s+Required\s+Actual$|"
                    r"^Endpoint\s+Delay\s+Delay\s+Slack$|^-+$|^$")


def unit_of(endpoint):
    name = endpoint.rsplit("/", 1)[0]
    parts = re.split(r"\.(?![^\[]*\])", name)
    if len(parts) == 1:
        return "top"
    if parts[0] == "u_correlator" and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--below", type=float, default=0.0, help="count endpoints with less slack than this (ns)")
    arguments = parser.parse_args()
    units = {}
    rows = 0
    with open(arguments.report) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            match = ROW.match(line)
            if match:
                rows += 1
                slack = float(match.group(5))
                if slack < arguments.below:
                    entry = units.setdefault(unit_of(match.group(1)), [0, slack, match.group(1)])
                    entry[0] += 1
                    if slack < entry[1]:
                        entry[1:] = [slack, match.group(1)]
            elif not HEADER.match(line):
                print(f"endpoint_units: cannot read line {number}: {line!r}")
                return 1
    if rows == 0:
        print(f"endpoint_units: no endpoint rows in {arguments.report}")
        return 1
    print(f"{'unit':28} {'endpoints':>9} {'worst ns':>9}  worst endpoint")
    for unit, (count, worst, endpoint) in sorted(units.items(), key=lambda item: item[1][1]):
        print(f"{unit:28} {count:9d} {worst:9.3f}  {endpoint}")
    print(f"endpoint_units: {sum(entry[0] for entry in units.values())} endpoints below {arguments.below:.3f} ns "
          f"in {len(units)} units, {rows} rows read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
