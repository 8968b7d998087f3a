#!/usr/bin/env python3
"""Port path slack with the hand-off SDC files against the block's own constraints."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
LINE = re.compile(r"^handoff timing: (block|handoff) (\S+) (\S+) (setup|hold) (\S+)$")
GROUPS = ["samples", "events", "apb_in", "apb_out", "test_in", "test_out"]


def session(job, arguments, openroad):
    view, sdc, period, corner, side = job
    log = arguments.out / f"{view}_{corner}_{side}.log"
    environment = {**os.environ, "CORNER": corner, "SIDE": side,
                   "DEF": str(Path(arguments.def_file).resolve()),
                   "NETLIST": str((arguments.views / "windhover_bha.v").resolve()),
                   "SPEF": str((arguments.views / f"windhover_bha_{corner}.spef").resolve()),
                   "MODE_SDC": str(ROOT / sdc), "HANDOFF": str((arguments.views / f"{view}.sdc").resolve())}
    if period:
        environment["PERIOD"] = period
    with open(log, "w") as stream:
        status = subprocess.run(openroad + ["scripts/compare_handoff_timing.tcl"], cwd=ROOT, env=environment,
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    found = {}
    for line in log.read_text(errors="replace").splitlines():
        if match := LINE.match(line):
            found[(match.group(3), match.group(4))] = match.group(5)
    return job, status, found, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--view", action="append", required=True, help="NAME:MODE_SDC:PERIOD")
    parser.add_argument("--corner", action="append", required=True)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    openroad = shlex.split(os.environ.get("OPENROAD", "openroad -no_init -exit"))

    jobs = []
    for view in arguments.view:
        name, sdc, period = view.split(":")
        for corner in arguments.corner:
            for side in ("block", "handoff"):
                jobs.append((name, sdc, period, corner, side))
    print(f"handoff timing: {len(jobs)} sessions, {arguments.jobs} at a time", flush=True)
    with ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda job: session(job, arguments, openroad), jobs))

    slack = {}
    failed = False
    for job, status, found, log in results:
        expected = len(GROUPS) * 2
        if status != 0 or len(found) != expected:
            print(f"handoff timing: FAIL: {job[0]} {job[3]} {job[4]}: exit {status}, "
                  f"{len(found)} of {expected} slacks, see {log}")
            failed = True
        slack[(job[0], job[3], job[4])] = found
    if failed:
        return 1

    print(f"{'view':9} {'corner':16} {'ports':9} {'check':5} {'block':>8} {'hand-off':>8} {'diff':>7}")
    largest = 0.0
    for view in arguments.view:
        name = view.split(":")[0]
        for corner in arguments.corner:
            for group in GROUPS:
                for check in ("setup", "hold"):
                    block = slack[(name, corner, "block")][(group, check)]
                    handoff = slack[(name, corner, "handoff")][(group, check)]
                    if (block == "none") != (handoff == "none"):
                        print(f"handoff timing: FAIL: {name} {corner} {group} {check}: {block} against {handoff}")
                        return 1
                    difference = "" if block == "none" else f"{float(handoff) - float(block):+.3f}"
                    if difference:
                        largest = max(largest, abs(float(difference)))
                    print(f"{name:9} {corner:16} {group:9} {check:5} {block:>8} {handoff:>8} {difference:>7}")
    print(f"handoff timing: largest difference {largest:.3f} ns over {len(jobs) // 2} corner sessions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
