#!/usr/bin/env python3
"""Write the design description of a speed grade from design.json.

The grade's description is design.json with clk_core at the grade's period
(period and target) and the grade's period appended to every bench run as
+period_ns, so that the grade runs the same bench runs at its own clock.
"""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--period-ns", required=True, help="clk_core period of the grade, as written in the SDC vars")
    parser.add_argument("--out", required=True)
    parser.add_argument("design", help="the base design description")
    arguments = parser.parse_args()
    period = float(arguments.period_ns)
    design = json.loads(Path(arguments.design).read_text())
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(clocks) != 1:
        print(f"grade_design: {len(clocks)} clk_core entries in {arguments.design}", file=sys.stderr)
        return 1
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    runs = design["bench"]["plusargs"]
    if not runs or any("+period_ns=" in run for run in runs):
        print(f"grade_design: {arguments.design} has no bench runs, or one already sets +period_ns", file=sys.stderr)
        return 1
    design["bench"]["plusargs"] = [f"{run} +period_ns={arguments.period_ns}" for run in runs]
    text = json.dumps(design, indent=2) + "\n"
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    if not out.exists() or out.read_text() != text:
        out.write_text(text)
    print(f"grade_design: {out}, clk_core {period} ns, {len(runs)} bench runs with +period_ns={arguments.period_ns}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
