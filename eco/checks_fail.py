#!/usr/bin/env python3
"""ECO own checks on bad inputs."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

from own_checks_fail import judge, overload_rail, relative, run, show  # noqa: E402

CHAINS = 8
GATE = "eco1_scan_out_gate_{}"
MODE_NET = "eco1_test_mode"
MOVED_GATE = 3
SKEW_LIMIT_NS = "0.4"
RAIL_NET = "VDD"
RAIL_FACTOR = 4.0
RENAMED_CELL = "eco1_scan_out_gate_0"
NEW_CELL_NAME = "scan_out_gate_0"
CASES = ["scan", "layout", "xcheck", "skew", "current", "cells"]


def netlist_port_buffer_net(text, port):
    found = re.findall(r"\bsg13g2_buf_\d+\s+\S+\s*\(\.A\(" + re.escape(port) + r"\),\s*\.X\(([^()\s]+)\s*\)\);", text)
    if len(found) != 1:
        raise ValueError(f"{len(found)} port buffers on {port}")
    return found[0]


def gate_on_net(source, target, net):
    """Move the B input of every scan output gate from test_mode to NET."""
    text = source.read_text()
    moved = 0

    def move(match):
        nonlocal moved
        if match.group(0).count(f".B({MODE_NET})") != 1:
            return match.group(0)
        moved += 1
        return match.group(0).replace(f".B({MODE_NET})", f".B({net})")

    text = re.sub(r"\bsg13g2_and2_\d+\s+eco1_scan_out_gate_\d+\s*\([^;]*;", move, text)
    if moved != CHAINS:
        raise ValueError(f"{source}: {moved} scan output gates with B on {MODE_NET}, not {CHAINS}")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)


def def_nets(text):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise ValueError("no NETS section")
    statement = re.compile(r"^ *- (\S+) (.*?);[ \t]*$", re.M | re.S)
    return {match.group(1): (match.start(), match.end(), match.group(2).split(" + ", 1)[0])
            for match in statement.finditer(text, start, end)}


def def_net_of(nets, connection):
    names = [name for name, (_, _, pins) in nets.items() if connection in pins]
    if len(names) != 1:
        raise ValueError(f"{connection} is on {len(names)} nets")
    return names[0]


def move_gate_input(source, target, gate, pin, net):
    """Move one pin of a DEF's NETS section onto another net."""
    text = source.read_text()
    nets = def_nets(text)
    connection = f"( {gate} {pin} )"
    old_net = def_net_of(nets, connection)
    if net not in nets:
        raise ValueError(f"{source}: no net {net}")
    old_start, old_end, _ = nets[old_net]
    new_start = nets[net][0]
    head = re.match(r" *- \S+ ", text[new_start:])
    old, count = re.subn(re.escape(connection) + r"\s+", "", text[old_start:old_end], count=1)
    if count != 1:
        raise ValueError(f"{source}: {connection} not found on {old_net}")
    edits = sorted([(old_start, old_end, old), (new_start + head.end(), new_start + head.end(), connection + " ")],
                   reverse=True)
    for begin, finish, replacement in edits:
        text = text[:begin] + replacement + text[finish:]
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    return old_net


def scan_enable_net_in_def(text):
    nets = def_nets(text)
    port_net = def_net_of(nets, "( PIN test_scan_en )")
    buffers = re.findall(r"\( (\S+) A \)", nets[port_net][2])
    if len(buffers) != 1:
        raise ValueError(f"test_scan_en drives {len(buffers)} cells")
    return def_net_of(nets, f"( {buffers[0]} X )")


def run_checks():
    parser = argparse.ArgumentParser(description="Run each ECO check on a bad input and require a failure.")
    parser.add_argument("--out", required=True, help="folder for the bad inputs and the logs")
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO's final DEF")
    parser.add_argument("--netlist", required=True, help="the ECO's final netlist")
    parser.add_argument("--db", required=True, help="the ECO's final database")
    parser.add_argument("--base-netlist", required=True, help="final netlist of the release the ECO starts from")
    parser.add_argument("--ir-dir", required=True, help="folder of the ECO's NET.current.csv files")
    parser.add_argument("--only", nargs="*", choices=CASES)
    arguments = parser.parse_args()

    out = Path(os.path.abspath(arguments.out))
    out.mkdir(parents=True, exist_ok=True)
    make = shlex.split(os.environ.get("MAKE", "make")) + ["--no-print-directory"]
    pnr = shlex.split(os.environ.get("PNR_RUN", ""))
    chosen = arguments.only or CASES
    results = {}
    for path in (arguments.def_file, arguments.netlist, arguments.db, arguments.base_netlist):
        if not Path(path).is_file():
            raise ValueError(f"no {path}")

    # Scan output gates on the buffered scan enable
    if "scan" in chosen:
        netlist = Path(arguments.netlist)
        scan_enable = netlist_port_buffer_net(netlist.read_text(), "test_scan_en")
        bad_netlist = out / "6_final_gated_by_scan_en.v"
        gate_on_net(netlist, bad_netlist, scan_enable)
        print(f"own-checks-fail: eco1-scan: the {CHAINS} gates' B on {scan_enable} (test_scan_en) "
              f"in {relative(bad_netlist)}")
        status, lines = run("eco1-scan", make + ["eco1-scan-shift", f"ECO_SCAN_NETLIST={relative(bad_netlist)}",
                                            f"ECO_SCAN_DIR={relative(out / 'scan')}"],
                            {}, out / "scan.log", r"^scan shift:|^chain |^ +\d+ +[01] +[01x] +[01x]  ", most=8)
        results["scan"] = judge("eco1-scan", status, lines,
                                [r"^ +\d+ +1 +1 +0  lost when scan enable fell$",
                                 r"^scan shift: FAIL: \d+ of 8 ports lose their last bit$"])

    # One gate's other input on another net
    if "layout" in chosen:
        source = Path(arguments.def_file)
        scan_enable = scan_enable_net_in_def(source.read_text())
        bad_def = out / "6_final_gate_moved.def"
        gate = GATE.format(MOVED_GATE)
        old_net = move_gate_input(source, bad_def, gate, "B", scan_enable)
        print(f"own-checks-fail: eco1-layout: {gate} B moved from {old_net} to {scan_enable} in {relative(bad_def)}")
        status, lines = run("eco1-layout", make + ["eco1-layout-check", f"ECO_PLACE_DEF={relative(bad_def)}"],
                            {}, out / "layout.log", r"^FAIL:|^  chain |^floorplan check:", most=8)
        results["layout"] = judge("eco1-layout", status, lines,
                                  [rf"^  chain {MOVED_GATE}: \d+ flops, ends at nothing$",
                                   r"^FAIL: 7 of 8 scan chains run from input to output", r"^floorplan check: 1 failed$"])

    # test_scan_out judged on the release's own netlist, which has no gates
    if "xcheck" in chosen:
        xcheck_dir = out / "xcheck"
        (xcheck_dir / "reset.log").unlink(missing_ok=True)
        print(f"own-checks-fail: eco1-xcheck: four-state check on {arguments.base_netlist}")
        status, lines = run("eco1-xcheck", make + ["eco1-xcheck-netlist", f"ECO_XCHECK_NETLIST={arguments.base_netlist}",
                                              f"ECO_XCHECK_DIR={relative(xcheck_dir)}"],
                            {}, out / "xcheck.log", r"^run_cases:")
        case_log = xcheck_dir / "reset.log"
        case_lines = case_log.read_text(errors="replace").splitlines() if case_log.exists() else []
        show(case_lines, r"^xcheck: (check failed|test_scan_out is \S+ at the end|\d+ register reads)|FATAL")
        results["xcheck"] = judge("eco1-xcheck", status, lines + case_lines,
                                  [r"^run_cases: BAD reset ",
                                   r"RESULT FAIL case=reset .*reason=unknown_output_test_scan_out"])

    # Skew limit below the measured skew
    if "skew" in chosen:
        print(f"own-checks-fail: eco1-skew: limit {SKEW_LIMIT_NS} ns on {arguments.def_file}")
        status, lines = run("eco1-skew", make + ["eco1-clock-check"], {"MAX_SKEW": SKEW_LIMIT_NS},
                            out / "skew.log", r"^clock check:|^corner |^(slow|typ|fast) ")
        results["skew"] = judge("eco1-skew", status, lines,
                                [r"^slow .* FAIL$", f"^clock check: FAIL: .*skew over {re.escape(SKEW_LIMIT_NS)} ns"])

    # Most loaded VDD rail segment carrying four times its current
    if "current" in chosen:
        ir_dir = out / "ir"
        bad_file = ir_dir / f"{RAIL_NET}.current.csv"
        number, fields = overload_rail(Path(arguments.ir_dir) / bad_file.name, bad_file, RAIL_FACTOR)
        for other in Path(arguments.ir_dir).glob("*.current.csv"):
            if other.name != bad_file.name:
                (ir_dir / other.name).unlink(missing_ok=True)
                (ir_dir / other.name).symlink_to(os.path.abspath(other))
        print(f"own-checks-fail: eco1-current: line {number} of {relative(bad_file)} "
              f"({fields[0]} {fields[1]}, {fields[2]} to {fields[4]}, {fields[5]}) set to {fields[6]} A")
        status, lines = run("eco1-current", make + ["eco1-current-density", f"ECO_IR_DIR={relative(ir_dir)}"],
                            {}, out / "current.log", r"^current density: (FAIL|PASS)|^Metal1 |^  Metal1 ")
        results["current"] = judge("eco1-current", status, lines,
                                   [rf"^  Metal1 {RAIL_NET} .*\(rail\): .* of the limit$",
                                    r"^current density: FAIL: 1 over the limit"])

    # ECO cell without the ECO's name prefix
    if "cells" in chosen:
        if not pnr:
            raise ValueError("PNR_RUN is not set")
        bad_db = out / "6_final_renamed.odb"
        rename_log = out / "rename.log"
        with open(rename_log, "w") as stream:
            status = subprocess.run(pnr + ["eco/rename_cell.tcl"], cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                    env={**os.environ, "IN_DB": os.path.abspath(arguments.db), "OUT_DB": str(bad_db),
                                         "CELL": RENAMED_CELL, "NEW_NAME": NEW_CELL_NAME}).returncode
        if status != 0 or not bad_db.is_file():
            raise ValueError(f"renaming {RENAMED_CELL} failed with exit {status}, see {relative(rename_log)}")
        print(f"own-checks-fail: eco1-cells: {RENAMED_CELL} renamed {NEW_CELL_NAME} in {relative(bad_db)}")
        status, lines = run("eco1-cells", make + ["eco1-cell-count", f"ECO_COUNT_DB={relative(bad_db)}",
                                             f"ECO_COUNT_REPORT={relative(out / 'cell_origins.rpt')}"],
                            {}, out / "cells.log", r"^cell count:|^functional ECO cells ")
        results["cells"] = judge("eco1-cells", status, lines,
                                 [r"^functional ECO cells +8$",
                                  rf"^cell count: FAIL, 1 cells of no known origin, such as \{{{NEW_CELL_NAME} "])

    return results


def main():
    try:
        results = run_checks()
    except (OSError, ValueError) as problem:
        print(f"own-checks-fail: cannot plant the fault: {problem}")
        return 1
    failed = [name for name, ok in results.items() if not ok]
    if failed:
        print(f"own-checks-fail: {len(failed)} of {len(results)} ECO checks did not fail: {' '.join(failed)}")
        return 1
    print(f"own-checks-fail: all {len(results)} ECO checks failed on their bad inputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
