#!/usr/bin/env python3
"""Own checks on bad inputs."""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
MACRO = r"u_logger.g_memory\[0\].u_sram.u_macro"
MACRO_SHIFT_UM = -10.0
PIN = "apb_paddr[0]"
PIN_SHIFT_UM = -5.0
SKEW_LIMIT_NS = "0.4"
SCAN_FLOP = r"\u_apb.apb_prdata[0]$_DFF_P_ "
RESET_FILE = "rtl/whb_ctrl.sv"
RESET_LINE = "      irq_enable      <= '0;\n"
DELAY_LINE_PIN = "u_correlator.g_segment[4].u_segment.tap_q[13][1]$_DFF_P_.Q"
RAIL_NET = "VDD"
RAIL_FACTOR = 4.0
CHAINS = 8
GATE = "scan_out_gate_{}"
MODE_NET = "scan_out_test_mode"
MOVED_GATE = 3
SPARE_CLUSTER = "g05_04"
SPARE_GATE = ("spare_g05_04_nand2_0", "A")
# Registers whose pins the spare cases borrow, by their RTL names; synthesis
# adds a suffix by the reset's polarity
FUNCTIONAL_REGISTER = "u_ctrl.irq_core"
APB_RESET_REGISTER = "u_apb.u_irq_sync.meta"
SPARE_FLOP = "spare_g05_04_dff_{}"
SPARE_TIE = ("spare_g05_04_tie_0", "L_LO")
MOVED_BIT = 1
SHARED_BIT = 2
CASES = ["macro", "pin", "skew", "scan", "scan-gate", "gate-moved", "scan-out-x", "reset", "window", "current",
         "spare-input", "spare-sce", "spare-reset", "cluster-removed", "revision-shared", "handoff-sdc"]
# Grade whose functional constraints the hand-off case copies
HANDOFF_PERIOD_NS = "8.695"



def register_instance(netlist, register):
    names = sorted(set(re.findall(r"\\(" + re.escape(register) + r"\$_DFF_\w+) ", netlist.read_text())))
    if len(names) != 1:
        raise ValueError(f"{len(names)} flops of register {register} in {netlist}, expected one")
    return names[0]

def def_units(lines):
    for line in lines:
        if match := re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line):
            return int(match.group(1))
    raise ValueError("no UNITS line")


def move_macro(source, target, name, dx_um):
    lines = source.read_text().splitlines(keepends=True)
    dbu = def_units(lines)
    place = re.compile(r"^(\s*- (\S+) \S+ \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \).*)$", re.S)
    moved = 0
    for index, line in enumerate(lines):
        match = place.match(line)
        if match and match.group(2) == name:
            x = int(match.group(3)) + round(dx_um * dbu)
            lines[index] = f"{match.group(1)}{x} {match.group(4)}{match.group(5)}"
            moved += 1
    if moved != 1:
        raise ValueError(f"{name} placed {moved} times in {source}")
    target.write_text("".join(lines))


def move_pin(source, target, name, dy_um):
    lines = source.read_text().splitlines(keepends=True)
    dbu = def_units(lines)
    place = re.compile(r"^(\s*\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \).*)$", re.S)
    in_pins = False
    in_pin = False
    moved = 0
    for index, line in enumerate(lines):
        if line.startswith("PINS "):
            in_pins = True
        elif line.startswith("END PINS"):
            in_pins = in_pin = False
        elif in_pins and line.lstrip().startswith("- "):
            in_pin = line.split()[1] == name
        elif in_pins and in_pin and (match := place.match(line)):
            y = int(match.group(3)) + round(dy_um * dbu)
            lines[index] = f"{match.group(1)}{match.group(2)} {y}{match.group(4)}"
            moved += 1
    if moved != 1:
        raise ValueError(f"pin {name} placed {moved} times in {source}")
    target.write_text("".join(lines))


def tie_scan_input(source, target, instance):
    text = source.read_text()
    start = text.find(f" {instance} (")
    if start < 0 or text.find(f" {instance} (", start + 1) >= 0:
        raise ValueError(f"{source}: instance {instance.strip()} not found exactly once")
    end = text.index(";", start)
    cell = text[start:end]
    tied, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", cell)
    if count != 1:
        raise ValueError(f"{source}: {instance.strip()} has {count} SCD pins")
    target.write_text(text[:start] + tied + text[end:])


def drop_reset(source, target, line):
    text = source.read_text()
    if text.count(line) != 1:
        raise ValueError(f"{source}: the reset line {line.strip()!r} occurs {text.count(line)} times")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text.replace(line, ""))


def drop_activity(signoff, target, name):
    (target / "activity").mkdir(parents=True, exist_ok=True)
    (target / "power").mkdir(parents=True, exist_ok=True)
    shutil.copyfile(signoff / "report.json", target / "report.json")
    shutil.copyfile(signoff / "power" / "instances.tsv", target / "power" / "instances.tsv")
    kept = []
    dropped = 0
    with open(signoff / "activity" / "activity.tcl") as stream:
        for line in stream:
            match = re.match(r'set "::so::activity\((.+)\)" ', line)
            if match and re.sub(r"\\(.)", r"\1", match.group(1)) == name:
                dropped += 1
                continue
            kept.append(line)
    if dropped != 1:
        raise ValueError(f"{signoff}: the activity of {name} occurs {dropped} times")
    (target / "activity" / "activity.tcl").write_text("".join(kept))


def overload_rail(source, target, factor):
    """Multiply the current of the most loaded Metal1 rail segment."""
    lines = source.read_text().splitlines(keepends=True)
    worst = None
    for index, line in enumerate(lines[1:], 1):
        fields = line.rstrip("\n").split(",")
        if len(fields) == 7 and fields[0] == fields[3] == "Metal1" and fields[2] == fields[5]:
            if worst is None or float(fields[6]) > float(lines[worst].split(",")[6]):
                worst = index
    if worst is None:
        raise ValueError(f"{source} has no Metal1 rail segment")
    fields = lines[worst].rstrip("\n").split(",")
    fields[6] = f"{float(fields[6]) * factor:.3e}"
    lines[worst] = ",".join(fields) + "\n"
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("".join(lines))
    return worst + 1, fields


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

    text = re.sub(r"\bsg13g2_and2_\d+\s+scan_out_gate_\d+\s*\([^;]*;", move, text)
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



def bypass_gates(source, target):
    """Replace every scan output gate with a buffer from its chain input."""
    text = source.read_text()
    # keep the A connection as written: an escaped name ends in a space
    text, count = re.subn(r"\bsg13g2_and2_\d+(\s+scan_out_gate_\d+\s*)\(\s*\.A\(([^()]*)\),\s*\.B\([^()]*\),",
                          r"sg13g2_buf_1\1(.A(\2),", text)
    if count != CHAINS:
        raise ValueError(f"{source}: {count} scan output gates bypassed, not {CHAINS}")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)


def verilog_reference(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def def_reference(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def netlist_instance(text, name):
    """Start, opening bracket and end of one instance statement."""
    found = list(re.finditer(r"^ *\w+ +" + re.escape(verilog_reference(name)) + r" *\(", text, re.M))
    if len(found) != 1:
        raise ValueError(f"instance {name} found {len(found)} times in the netlist")
    return found[0].start(), found[0].end() - 1, text.index(";", found[0].end()) + 1


def netlist_pin(text, name, pin):
    start, _, end = netlist_instance(text, name)
    match = re.search(r"\." + pin + r"\((\\\S+ |[^()]*)\)", text[start:end])
    if not match or not match.group(1):
        raise ValueError(f"{name} {pin} is open in the netlist")
    return match.group(1)


def netlist_connect(text, name, pin, net):
    """Put one pin of an instance on the net written as net."""
    start, bracket, end = netlist_instance(text, name)
    cell, count = re.subn(r"\." + pin + r"\((?:\\\S+ |[^()]*)\)", lambda match: f".{pin}({net})", text[start:end])
    if count == 0:
        offset = bracket - start + 1
        rest = cell[offset:].lstrip()
        cell = cell[:offset] + f".{pin}({net})" + (")" + rest[1:] if rest.startswith(")") else ",\n    " + rest)
    return text[:start] + cell + text[end:]


def def_connections(pins):
    return re.findall(r"\( (\S+) (\S+) \)", pins)


def def_connect(text, instance, pin, net):
    """Move one pin of a DEF's NETS section onto a net, or onto it from nothing."""
    nets = def_nets(text)
    connection = f"( {def_reference(instance)} {pin} )"
    if net not in nets:
        raise ValueError(f"no net {net} in the DEF")
    edits = []
    old_nets = [name for name, (_, _, pins) in nets.items() if connection in pins]
    if len(old_nets) > 1:
        raise ValueError(f"{connection} is on {len(old_nets)} nets")
    for name in old_nets:
        old_start, old_end, _ = nets[name]
        old, count = re.subn(re.escape(connection) + r"\s*", "", text[old_start:old_end], count=1)
        edits.append((old_start, old_end, old))
    new_start = nets[net][0]
    head = re.match(r" *- \S+ ", text[new_start:])
    edits.append((new_start + head.end(), new_start + head.end(), connection + " "))
    for begin, finish, replacement in sorted(edits, reverse=True):
        text = text[:begin] + replacement + text[finish:]
    return text


def def_net_with(text, instance, pin):
    return def_net_of(def_nets(text), f"( {def_reference(instance)} {pin} )")


def move_spare_pin(netlist_source, def_source, netlist_target, def_target, instance, pin, onto):
    """Move a pin onto the net of another pin, in both the netlist and the DEF."""
    netlist = netlist_source.read_text()
    layout = def_source.read_text()
    old_net = netlist_pin(netlist, instance, pin)
    netlist = netlist_connect(netlist, instance, pin, netlist_pin(netlist, *onto))
    layout = def_connect(layout, instance, pin, def_net_with(layout, *onto))
    netlist_target.parent.mkdir(parents=True, exist_ok=True)
    netlist_target.write_text(netlist)
    def_target.write_text(layout)
    return old_net.strip().lstrip("\\"), netlist_pin(netlist, instance, pin).strip().lstrip("\\")


def remove_cluster(netlist_source, def_source, netlist_target, def_target, cluster):
    """Take every cell of a spare cluster out of the netlist and the DEF."""
    prefix = re.escape(f"spare_{cluster}_")
    netlist, removed = re.subn(r"^ *\w+ +" + prefix + r"\w+ *\([^;]*\);\n", "", netlist_source.read_text(),
                               flags=re.M)
    layout = def_source.read_text()
    start = re.search(r"^COMPONENTS (\d+) ;\n", layout, re.M)
    end = layout.index("\nEND COMPONENTS", start.end()) + 1
    components, dropped = re.subn(r"^ *- " + prefix + r"\S+ \S+ [^;]*;\n", "", layout[start.end():end], flags=re.M)
    if removed == 0 or removed != dropped:
        raise ValueError(f"cluster {cluster}: {removed} cells in the netlist, {dropped} in the DEF")
    layout = (layout[:start.start()] + f"COMPONENTS {int(start.group(1)) - dropped} ;\n" + components
              + re.sub(r"\( " + prefix + r"\S+ \S+ \) ?", "", layout[end:]))
    netlist_target.parent.mkdir(parents=True, exist_ok=True)
    netlist_target.write_text(netlist)
    def_target.write_text(layout)
    return removed


def share_revision_bits(netlist_source, def_source, netlist_target, def_target, moved_bit, shared_bit):
    """Move one revision bit's loads onto a functional tie of its kind, and put
    another bit's alternate tie on that bit's net."""
    netlist = netlist_source.read_text()
    layout = def_source.read_text()
    nets = def_nets(layout)

    def revision_tie(bit):
        found = re.findall(r"^ *(sg13g2_tie(?:hi|lo)) +\\(u_ctrl\.g_revision\[" + str(bit) + r"\]\.u_bit\.\S+) ",
                           netlist, re.M)
        if len(found) != 1:
            raise ValueError(f"{len(found)} revision ties for bit {bit}")
        master, name = found[0]
        return master, name, "L_HI" if master == "sg13g2_tiehi" else "L_LO"

    master, tie, pin = revision_tie(moved_bit)
    bit_net = def_net_with(layout, tie, pin)
    loads = [(re.sub(r"\\(.)", r"\1", instance), load) for instance, load in def_connections(nets[bit_net][2])
             if re.sub(r"\\(.)", r"\1", instance) != tie]
    shared = None
    for name, token in re.findall(r"^ *" + master + r" +(\S+) +\(\." + pin + r"\(([^()]+)\)\);", netlist, re.M):
        if name.startswith(("spare_", "revision_alt_", "\\")):
            continue
        net = def_net_with(layout, name, pin)
        if len(def_connections(nets[net][2])) >= 3:
            shared = (name, token, net)
            break
    if not loads or shared is None:
        raise ValueError(f"revision bit {moved_bit}: {len(loads)} loads, and no {master} with two loads to share")
    for instance, load in loads:
        netlist = netlist_connect(netlist, instance, load, shared[1])
        layout = def_connect(layout, instance, load, shared[2])

    master, tie, pin = revision_tie(shared_bit)
    alternate = f"revision_alt_{shared_bit}"
    alternate_pin = "L_LO" if master == "sg13g2_tiehi" else "L_HI"
    netlist = netlist_connect(netlist, alternate, alternate_pin, netlist_pin(netlist, tie, pin))
    layout = def_connect(layout, alternate, alternate_pin, def_net_with(layout, tie, pin))
    netlist_target.parent.mkdir(parents=True, exist_ok=True)
    netlist_target.write_text(netlist)
    def_target.write_text(layout)
    return loads, shared[0], f"{alternate} {alternate_pin}"


def show(lines, pattern, most=5):
    picked = [line for line in lines if re.search(pattern, line)]
    details = 0
    for line in picked:
        if line.startswith("  "):
            details += 1
            if details > most:
                continue
        print(f"    {line}")
    if details > most:
        print(f"    ({details - most} more indented lines in the log)")


def run(name, command, environment, log, shown, most=5):
    print(f"own-checks-fail: {name}: {shlex.join(command)}", flush=True)
    with open(log, "w") as stream:
        status = subprocess.run(command, cwd=ROOT, env={**os.environ, **environment},
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    lines = log.read_text(errors="replace").splitlines()
    show(lines, shown, most)
    print(f"own-checks-fail: {name}: exit {status}, log {relative(log)}", flush=True)
    return status, lines


def relative(path):
    return os.path.relpath(path, ROOT)


def judge(name, status, lines, wanted):
    missing = [pattern for pattern in wanted if not any(re.search(pattern, line) for line in lines)]
    if status != 0 and not missing:
        print(f"own-checks-fail: {name}: failed as it must")
        return True
    if status == 0:
        print(f"own-checks-fail: {name}: DID NOT FAIL (exit 0)")
    else:
        print(f"own-checks-fail: {name}: failed with exit {status}, but no line matches {missing}")
    return False


def run_checks():
    parser = argparse.ArgumentParser(description="Run each own check on a bad input and require a failure.")
    parser.add_argument("--out", required=True, help="folder for the bad inputs and the logs")
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--place-def", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--final-netlist", required=True)
    parser.add_argument("--signoff", required=True, help="output folder of a sign-off run")
    parser.add_argument("--ir-dir", required=True, help="folder of the static analysis' NET.current.csv files")
    parser.add_argument("--lef", action="append", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--spare-plan", required=True)
    parser.add_argument("--only", nargs="*", choices=CASES)
    parser.add_argument("rtl", nargs="+", help="RTL files of the design")
    arguments = parser.parse_args()

    out = Path(os.path.abspath(arguments.out))
    out.mkdir(parents=True, exist_ok=True)
    openroad = shlex.split(os.environ.get("OPENROAD", "openroad -no_init -exit"))
    make = shlex.split(os.environ.get("MAKE", "make"))
    chosen = arguments.only or CASES
    results = {}

    # Macro moved west out of its row
    if "macro" in chosen:
        bad_def = out / "3_place_macro_moved.def"
        move_macro(Path(arguments.place_def), bad_def, MACRO, MACRO_SHIFT_UM)
        print(f"own-checks-fail: macro: {MACRO} moved {MACRO_SHIFT_UM:+.1f} um in x in {relative(bad_def)}")
        status, lines = run("macro", openroad + ["scripts/check_floorplan.tcl"],
                            {"FLOORPLAN_DEF": os.path.abspath(arguments.floorplan_def),
                             "PLACE_DEF": str(bad_def)},
                            out / "macro.log", r"^FAIL:|^  (?!chain )\S|^floorplan check:")
        results["macro"] = judge("macro", status, lines,
                                 [r"^FAIL: bank 0 words 0 to 2 form a row flush east", r"^floorplan check: \d+ failed"])

    # Pin moved off the north edge
    if "pin" in chosen:
        bad_def = out / "3_place_pin_moved.def"
        move_pin(Path(arguments.place_def), bad_def, PIN, PIN_SHIFT_UM)
        print(f"own-checks-fail: pin: {PIN} moved {PIN_SHIFT_UM:+.1f} um in y in {relative(bad_def)}")
        status, lines = run("pin", openroad + ["scripts/check_floorplan.tcl"],
                            {"FLOORPLAN_DEF": os.path.abspath(arguments.floorplan_def),
                             "PLACE_DEF": str(bad_def)},
                            out / "pin.log", r"^FAIL:|^  (?!chain )\S|^floorplan check:")
        results["pin"] = judge("pin", status, lines,
                               [re.escape(f"  {PIN} is not on the north edge"), r"^FAIL: signal pins on their edges",
                                r"^floorplan check: \d+ failed"])

    # Skew limit below the measured skew
    if "skew" in chosen:
        print(f"own-checks-fail: skew: limit {SKEW_LIMIT_NS} ns on {arguments.final_def}")
        status, lines = run("skew", openroad + ["scripts/check_clock_tree.tcl"],
                            {"DEF": os.path.abspath(arguments.final_def), "MAX_SKEW": SKEW_LIMIT_NS},
                            out / "skew.log", r"^clock check:|^corner |^(slow|typ|fast) |^(earliest|latest) ")
        results["skew"] = judge("skew", status, lines,
                                [r"^slow .* FAIL$", f"^clock check: FAIL: .*skew over {re.escape(SKEW_LIMIT_NS)} ns"])

    # Scan input of one chain 7 flop tied low in the final netlist
    if "scan" in chosen:
        bad_netlist = out / "6_final_scd_tied.v"
        tie_scan_input(Path(arguments.final_netlist), bad_netlist, SCAN_FLOP)
        print(f"own-checks-fail: scan: SCD of {SCAN_FLOP.strip()} tied low in {relative(bad_netlist)}")
        status, lines = run("scan", make + ["--no-print-directory", "scan-shift", f"SCAN_NETLIST={relative(bad_netlist)}",
                                            f"SCAN_DIR={relative(out / 'scan')}"],
                            {}, out / "scan.log", r"^scan shift:|^chain |^ +\d+ (clk_core|pclk) ", most=8)
        results["scan"] = judge("scan", status, lines,
                                [r"^ +7 pclk .* broken", r"^scan shift: FAIL: 1 of 8 chains"])

    # Scan output gates on the buffered scan enable: the capture step, with
    # scan enable lowered, must show all eight ports losing their last bit
    if "scan-gate" in chosen:
        netlist = Path(arguments.final_netlist)
        scan_enable = netlist_port_buffer_net(netlist.read_text(), "test_scan_en")
        bad_netlist = out / "6_final_gated_by_scan_en.v"
        gate_on_net(netlist, bad_netlist, scan_enable)
        print(f"own-checks-fail: scan-gate: the {CHAINS} gates' B on {scan_enable} (test_scan_en) "
              f"in {relative(bad_netlist)}")
        status, lines = run("scan-gate", make + ["--no-print-directory", "scan-shift",
                                                 f"SCAN_NETLIST={relative(bad_netlist)}",
                                                 f"SCAN_DIR={relative(out / 'scan_gate')}"],
                            {}, out / "scan_gate.log", r"^scan shift:|^chain |^ +\d+ +[01] +[01x] +[01x]  ", most=8)
        results["scan-gate"] = judge("scan-gate", status, lines,
                                     [r"^ +\d+ +1 +1 +0  lost when scan enable fell$",
                                      r"^scan shift: FAIL: 8 of 8 ports lose their last bit$"])

    # One gate's other input moved from test_mode to the scan enable
    if "gate-moved" in chosen:
        source = Path(arguments.place_def)
        scan_enable = scan_enable_net_in_def(source.read_text())
        bad_def = out / "3_place_gate_moved.def"
        gate = GATE.format(MOVED_GATE)
        old_net = move_gate_input(source, bad_def, gate, "B", scan_enable)
        print(f"own-checks-fail: gate-moved: {gate} B moved from {old_net} to {scan_enable} in {relative(bad_def)}")
        status, lines = run("gate-moved", openroad + ["scripts/check_floorplan.tcl"],
                            {"FLOORPLAN_DEF": os.path.abspath(arguments.floorplan_def), "PLACE_DEF": str(bad_def)},
                            out / "gate_moved.log", r"^FAIL:|^  chain |^floorplan check:", most=8)
        results["gate-moved"] = judge("gate-moved", status, lines,
                                      [rf"^  chain {MOVED_GATE}: \d+ flops, ends at nothing$",
                                       r"^FAIL: 7 of 8 scan chains run from input to output",
                                       r"^FAIL: 7 of 8 scan chains end through one test_mode gate",
                                       r"^floorplan check: 2 failed$"])

    # test_scan_out judged on a netlist whose gates are bypassed
    if "scan-out-x" in chosen:
        bad_netlist = out / "6_final_gates_bypassed.v"
        bypass_gates(Path(arguments.final_netlist), bad_netlist)
        xcheck_dir = out / "xcheck_netlist"
        (xcheck_dir / "reset.log").unlink(missing_ok=True)
        print(f"own-checks-fail: scan-out-x: the {CHAINS} scan output gates bypassed in {relative(bad_netlist)}")
        status, lines = run("scan-out-x", make + ["--no-print-directory", "xcheck-netlist",
                                                  f"XCHECK_NETLIST={relative(bad_netlist)}",
                                                  f"XCHECK_NETLIST_DIR={relative(xcheck_dir)}"],
                            {}, out / "scan_out_x.log", r"^run_cases:")
        case_log = xcheck_dir / "reset.log"
        case_lines = case_log.read_text(errors="replace").splitlines() if case_log.exists() else []
        show(case_lines, r"^xcheck: (check failed|test_scan_out is \S+ at the end|\d+ register reads)|FATAL")
        results["scan-out-x"] = judge("scan-out-x", status, lines + case_lines,
                                      [r"^run_cases: BAD reset ",
                                       r"RESULT FAIL case=reset .*reason=unknown_output_test_scan_out"])

    # Register without reset in the RTL
    if "reset" in chosen:
        bad_file = out / RESET_FILE
        drop_reset(ROOT / RESET_FILE, bad_file, RESET_LINE)
        rtl = [relative(bad_file) if file == RESET_FILE else file for file in arguments.rtl]
        if relative(bad_file) not in rtl:
            raise ValueError(f"{RESET_FILE} is not among the RTL files")
        print(f"own-checks-fail: reset: {relative(bad_file)} without the line '{RESET_LINE.strip()}'")
        xcheck_dir = out / "xcheck"
        (xcheck_dir / "reset.log").unlink(missing_ok=True)
        status, lines = run("reset", make + ["--no-print-directory", "xcheck", f"XCHECK_DIR={relative(xcheck_dir)}",
                                             "RTL_FILES=" + " ".join(rtl)],
                            {}, out / "reset.log", r"^run_cases:")
        case_log = xcheck_dir / "reset.log"
        case_lines = case_log.read_text(errors="replace").splitlines() if case_log.exists() else []
        show(case_lines, r"^xcheck: (check failed|apb_prdata is|\d+ register reads)|FATAL")
        results["reset"] = judge("reset", status, lines + case_lines,
                                 [r"^run_cases: BAD reset ", r"RESULT FAIL case=reset .*reason=unknown_output_apb_prdata"])

    # Delay-line bit without activity
    if "window" in chosen:
        bad_signoff = out / "window_signoff"
        drop_activity(Path(arguments.signoff), bad_signoff, DELAY_LINE_PIN)
        print(f"own-checks-fail: window: activity of {DELAY_LINE_PIN} removed in {relative(bad_signoff)}")
        status, lines = run("window", ["python3", "scripts/window_activity.py", "--signoff", str(bad_signoff),
                                       "--netlist", os.path.abspath(arguments.final_netlist),
                                       "--def", os.path.abspath(arguments.final_def)],
                            {}, out / "window.log", r"^window_activity: (FAIL|read)")
        results["window"] = judge("window", status, lines,
                                  [r"^window_activity: FAIL no activity for " + re.escape(DELAY_LINE_PIN) + "$"])

    # Most loaded VDD rail segment carrying four times its current
    if "current" in chosen:
        ir_dir = out / "ir"
        bad_file = ir_dir / f"{RAIL_NET}.current.csv"
        number, fields = overload_rail(Path(arguments.ir_dir) / bad_file.name, bad_file, RAIL_FACTOR)
        for other in Path(arguments.ir_dir).glob("*.current.csv"):
            if other.name != bad_file.name:
                (ir_dir / other.name).unlink(missing_ok=True)
                (ir_dir / other.name).symlink_to(os.path.abspath(other))
        print(f"own-checks-fail: current: line {number} of {relative(bad_file)} "
              f"({fields[0]} {fields[1]}, {fields[2]} to {fields[4]}, {fields[5]}) set to {fields[6]} A")
        status, lines = run("current", make + ["--no-print-directory", "current-density", f"IR_DIR={relative(ir_dir)}"],
                            {}, out / "current.log", r"^current density: (FAIL|PASS)|^Metal1 |^  Metal1 ")
        results["current"] = judge("current", status, lines,
                                   [rf"^  Metal1 {RAIL_NET} .*\(rail\): .* of the limit$",
                                    r"^current density: FAIL: 1 over the limit"])

    # Spare check on bad copies of the final netlist and DEF
    final_netlist = Path(arguments.final_netlist)
    final_def = Path(arguments.final_def)

    def spare_check(name, netlist, layout, wanted):
        command = ["python3", "scripts/check_spares.py", "--place-def", os.path.abspath(arguments.place_def),
                   "--final-def", str(layout), "--final-netlist", str(netlist), "--plan", arguments.spare_plan]
        command += [argument for lef in arguments.lef for argument in ("--lef", lef)]
        status, lines = run(name, command, {}, out / f"{name}.log",
                            "|".join([r"^\w[\w ]*: (PASS|FAIL)", r"^spare check: FAIL"] + wanted))
        results[name] = judge(name, status, lines, wanted)

    # Spare gate input on a functional net
    if "spare-input" in chosen:
        bad_netlist, bad_def = out / "6_final_spare_input.v", out / "6_final_spare_input.def"
        instance, pin = SPARE_GATE
        FUNCTIONAL_PIN = (register_instance(final_netlist, FUNCTIONAL_REGISTER), "Q")
        old, new = move_spare_pin(final_netlist, final_def, bad_netlist, bad_def, instance, pin, FUNCTIONAL_PIN)
        print(f"own-checks-fail: spare-input: {instance} {pin} moved from {old} to {new} "
              f"({' '.join(FUNCTIONAL_PIN)}) in {relative(bad_netlist)} and {relative(bad_def)}")
        spare_check("spare-input", bad_netlist, bad_def,
                    [rf"^  {instance} {pin} is on {re.escape(new)}, driven by {re.escape(FUNCTIONAL_PIN[0])} "
                     rf"\(\S+\), not by a tie of {SPARE_CLUSTER}$", r"^connections: FAIL"])

    # Spare flop scan enable on its cluster's tie
    if "spare-sce" in chosen:
        bad_netlist, bad_def = out / "6_final_spare_sce.v", out / "6_final_spare_sce.def"
        instance = SPARE_FLOP.format(0)
        old, new = move_spare_pin(final_netlist, final_def, bad_netlist, bad_def, instance, "SCE", SPARE_TIE)
        print(f"own-checks-fail: spare-sce: {instance} SCE moved from {old} to {new} in {relative(bad_netlist)} "
              f"and {relative(bad_def)}")
        spare_check("spare-sce", bad_netlist, bad_def,
                    [rf"^  {instance} SCE on {re.escape(new)} reaches {SPARE_TIE[0]} \(sg13g2_tielo\), "
                     r"not the port test_scan_en$", r"^connections: FAIL"])

    # Spare flop reset on the APB reset tree
    if "spare-reset" in chosen:
        bad_netlist, bad_def = out / "6_final_spare_reset.v", out / "6_final_spare_reset.def"
        instance = SPARE_FLOP.format(1)
        APB_RESET_PIN = (register_instance(final_netlist, APB_RESET_REGISTER), "RESET_B")
        old, new = move_spare_pin(final_netlist, final_def, bad_netlist, bad_def, instance, "RESET_B", APB_RESET_PIN)
        print(f"own-checks-fail: spare-reset: {instance} RESET_B moved from {old} to {new} "
              f"({' '.join(APB_RESET_PIN)}) in {relative(bad_netlist)} and {relative(bad_def)}")
        spare_check("spare-reset", bad_netlist, bad_def,
                    [rf"^  {instance} RESET_B on {re.escape(new)} reaches \S+, driven by .*, not the core reset \S+$",
                     r"^connections: FAIL"])

    # Whole spare cluster removed
    if "cluster-removed" in chosen:
        bad_netlist, bad_def = out / "6_final_cluster_removed.v", out / "6_final_cluster_removed.def"
        removed = remove_cluster(final_netlist, final_def, bad_netlist, bad_def, SPARE_CLUSTER)
        print(f"own-checks-fail: cluster-removed: the {removed} cells of cluster {SPARE_CLUSTER} removed from "
              f"{relative(bad_netlist)} and {relative(bad_def)}")
        spare_check("cluster-removed", bad_netlist, bad_def,
                    [rf"^  cluster {SPARE_CLUSTER}: {removed} cells missing from the final DEF ",
                     r"^placement: FAIL"])

    # Revision bit on a shared tie, and an alternate tie on another bit
    if "revision-shared" in chosen:
        bad_netlist, bad_def = out / "6_final_revision_shared.v", out / "6_final_revision_shared.def"
        loads, tie, alternate = share_revision_bits(final_netlist, final_def, bad_netlist, bad_def,
                                                    MOVED_BIT, SHARED_BIT)
        print(f"own-checks-fail: revision-shared: revision bit {MOVED_BIT} loads "
              f"{', '.join(' '.join(load) for load in loads)} moved onto the net of {tie}, and {alternate} "
              f"put on revision bit {SHARED_BIT}, in {relative(bad_netlist)} and {relative(bad_def)}")
        spare_check("revision-shared", bad_netlist, bad_def,
                    [rf"^  revision bit {MOVED_BIT}: \S+ \S+ is on \S+, driven by {re.escape(tie)} "
                     r"\(sg13g2_tie(hi|lo)\) with [1-9]\d* other loads, not on \S+$",
                     rf"^  revision bit {SHARED_BIT}: \S+ is driven by 2 cells ",
                     rf"^  revision bit {SHARED_BIT}: {re.escape(alternate)} is on \S+, not open$",
                     r"^revision ties: FAIL"])

    # Functional constraints handed off as they stand, behind the grade's
    # period: they source the sign-off command's procedures for every budget
    if "handoff-sdc" in chosen:
        bad_sdc = out / "func_115_as_written.sdc"
        bad_sdc.write_text(f"set CLK_CORE_PERIOD {HANDOFF_PERIOD_NS}\n\n" + (ROOT / "constraints/func.sdc").read_text())
        print(f"own-checks-fail: handoff-sdc: constraints/func.sdc behind its period in {relative(bad_sdc)}")
        status, lines = run("handoff-sdc", make + ["--no-print-directory", "handoff-sdc-check",
                                                   f"HANDOFF_SDCS={bad_sdc}",
                                                   f"HANDOFF_NETLIST={os.path.abspath(arguments.final_netlist)}"],
                            {}, out / "handoff_sdc.log", r"^handoff sdc check:|^views:")
        results["handoff-sdc"] = judge("handoff-sdc", status, lines,
                                       [r"^handoff sdc check: FAIL: .*the constraints source \S+$",
                                        r"^views: hand-off constraints \S+ failed their check$"])

    return results


def main():
    try:
        results = run_checks()
    except (OSError, ValueError) as problem:
        print(f"own-checks-fail: cannot plant the fault: {problem}")
        return 1
    failed = [name for name, ok in results.items() if not ok]
    if failed:
        print(f"own-checks-fail: {len(failed)} of {len(results)} checks did not fail: {' '.join(failed)}")
        return 1
    print(f"own-checks-fail: all {len(results)} checks failed on their bad inputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
