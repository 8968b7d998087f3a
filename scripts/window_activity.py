#!/usr/bin/env python3
# Activity and power in the power window

import argparse
import csv
import json
import math
import os
import re
import statistics
import sys
import tomllib
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from macro_power import STATE_PINS, Unreadable, access_shares, read_activity, read_window  # noqa: E402

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
FLOP_CELL = re.compile(r"sg13g2_s?dfr?b?b?p\w*")
GATE_CELL = re.compile(r"sg13g2_\w*lgcp\w*")
MACRO_CELLS = ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist")
TAP_FLOP = re.compile(r"u_correlator\.g_segment\[(\d+)\]\.u_segment\.tap_([iq])\[(\d+)\]\[(\d+)\](\$\w+)?")
HISTORY = "u_search.u_history.u_macro"
RECORD_MACRO = re.compile(r"u_logger\.g_memory\[(\d+)\]\.u_sram\.u_macro")
WORDS_PER_RECORD = 4

# Gates by unit and by the rows of the clock gating table of the
# specification. The delay line and peak hold gates of the correlator have
# no row there and are listed under their own names.
GATE_GROUPS = [
    (r"u_correlator\.u_tap_gate", "u_correlator", "delay line (no row)"),
    (r"u_correlator\.u_held_gate", "u_correlator", "peak hold (no row)"),
    (r"u_correlator\.u_freq\.u_(clock|load)_gate", "u_correlator", "frequency estimator"),
    (r"u_correlator\.g_segment\[\d+\]\.u_segment\.g_word\[\d+\]\.u_gate", "u_correlator", "REF word per segment"),
    (r"u_detector\.u_average_gate", "u_detector", "detector, averages"),
    (r"u_detector\.u_count_gate", "u_detector", "detector, count"),
    (r"u_detector\.u_symbol_gate", "u_detector", "detector, symbol"),
    (r"u_detector\.u_start_gate", "u_detector", "detector, start"),
    (r"u_detector\.u_boundary_gate", "u_detector", "detector, boundary"),
    (r"u_logger\.u_held_gate", "u_logger", "logger, closed dwell"),
    (r"u_logger\.u_drop_gate", "u_logger", "logger, DROP event"),
    (r"u_logger\.u_signature_gate", "u_logger", "logger, signature"),
    (r"u_logger\.u_answer_gate", "u_logger", "logger, record read"),
    (r"u_search\.u_lanes\.u_(shift|count)_gate", "u_search", "search lanes"),
    (r"u_search\.g_fifo\[\d+\]\.u_entry_gate", "u_search", "each signature FIFO entry"),
    (r"u_search\.u_window_gate", "u_search", "search, window"),
    (r"u_search\.u_steps_gate", "u_search", "search, steps"),
    (r"u_search\.u_pass_gate", "u_search", "search, pass"),
    (r"u_search\.u_copy_gate", "u_search", "search, copy"),
    (r"u_search\.u_qualify_gate", "u_search", "search, qualify"),
    (r"u_search\.u_winner_gate", "u_search", "search, winner"),
    (r"u_events\.g_entry\[\d+\]\.u_entry_gate", "u_events", "each event queue entry"),
    (r"u_ctrl\.u_bank_gate", "u_ctrl", "each register bank"),
    (r"u_ctrl\.u_decode_gate", "u_ctrl", "register map, decode"),
    (r"u_ctrl\.u_answer_gate", "u_ctrl", "register map, answer"),
    (r"u_apb\.u_read_gate", "u_apb", "APB read data (pclk)"),
    (r"u_bist\.u_clock_gate", "u_bist", "BIST controller"),
]

REPORT_GROUPS = [
    ("internal", "internal_power_mw"), ("switching", "switching_power_mw"), ("leakage", "leakage_power_mw"),
    ("clock network", "clock_power_mw"), ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"), ("SRAM macros", "macro_power_mw"), ("pads", "pad_power_mw"),
]
FILL_CELL = re.compile(r"sg13g2_(fill|decap|antenna|tap)\w*")
LATCH_CELL = re.compile(r"sg13g2_dl[hl]\w*")
# Pins that drive their net; every other pin of a cell is an input
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
LOGIC_OUTPUTS = {"X", "Y", "L_HI", "L_LO"}
FLOP_DATA_PINS = {"D", "SCD"}
# The flat netlist: statements end in ';', and an escaped name runs from its backslash to the next white space
STATEMENT = re.compile(r"(?:[^;\\]++|\\\S+\s)*+;")
DECLARATION = re.compile(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]*?)\s*;", re.S)
INSTANCE_STATEMENT = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;", re.S)
NET = r"(?:\\(\S+)\s+|([A-Za-z_][\w$]*)\s*)(\[\d+\]\s*)?|\d+'[bB][01xXzZ]+\s*"
PIN = re.compile(r"\s*\.(\w+)\s*\(\s*(\{(?:[^}\\]++|\\\S+\s)*+\}|(?:" + NET + r"))?\s*\)\s*(,|$)", re.S)
NET_ITEM = re.compile(r"\s*(?:" + NET + r")\s*(,|$)", re.S)
# A flip-flop's register: its instance name without the bit indices and the synthesis suffix
REGISTER = re.compile(r"(.*?)((?:\[\d+\])*)(\$\w+)?")
GROUP_KEYS = {"name": (str, "a string"), "registers": (list, "a list"), "flops": (int, "an integer"),
              "release_2_0": ((int, float), "a number"), "floor": ((int, float), "a number")}
CLOCK_BUFFER = re.compile(r"clk(buf|load|inv)_\S+")
SUM_TOLERANCE_MW = 0.0005


# Spare cells and the revision ties of the other kind
SPARE_CELL = re.compile(r"spare_\w+|revision_alt_\d+")

def fail(message):
    print(f"window_activity: FAIL {message}")
    sys.exit(1)


def say(message=""):
    print(f"window_activity: {message}" if message else "", flush=True)


def table(header, rows, aligns):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    line = "  ".join("-" * width for width in widths)
    print(line)
    print("  ".join(f"{item:<{width}}" for item, width in zip(header, widths)).rstrip())
    print(line)
    for row in rows:
        print("  ".join(f"{item:{align}{width}}" for item, width, align in zip(row, widths, aligns)).rstrip())
    print(line)
    print()


def localparam(path, name):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
    if not match:
        fail(f"{path}: no localparam {name}")
    return int(match.group(1)), text


def read_rtl(folder):
    """Return the segments, taps per segment and bits per tap of the delay line, and the REF word gates."""
    segments, _ = localparam(os.path.join(folder, "whb_correlator.sv"), "SEGMENTS")
    path = os.path.join(folder, "whb_correlator_segment.sv")
    taps, text = localparam(path, "TAPS")
    widths = {channel: re.search(rf"logic\s*\[(\d+):0\]\s*tap_{channel}\s*\[TAPS\]\s*;", text) for channel in "iq"}
    if not all(widths.values()):
        fail(f"{path}: no declaration of tap_i and tap_q")
    bits = {int(match.group(1)) + 1 for match in widths.values()}
    if len(bits) != 1:
        fail(f"{path}: tap_i and tap_q differ in width")
    words = sum((2 * taps * index + 2 * taps - 1) // 32 - (2 * taps * index) // 32 + 1 for index in range(segments))
    return segments, taps, bits.pop(), words


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for cell, name in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        name = name[1:] if name.startswith("\\") else name
        if name in cells:
            fail(f"{path}: instance {name} appears twice")
        cells[name] = cell
    if not cells:
        fail(f"{path}: no cell instance")
    return cells


def read_component_count(path):
    with open(path) as handle:
        for line in handle:
            if match := re.fullmatch(r"COMPONENTS (\d+) ;\s*", line):
                return int(match.group(1))
    fail(f"{path}: no COMPONENTS section")


def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields instead of 6")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed power")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path}:{number}: power is not a finite number")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-15:
                fail(f"{path}:{number}: internal, switching and leakage do not add to the total")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        fail(f"{path}: no instance")
    return rows


def milliwatts(watts, digits):
    return f"{round(watts * 1e3, digits) + 0.0:.{digits}f}"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def pin(activity, instance, name):
    key = f"{instance}.{name}"
    if key not in activity:
        fail(f"no activity for {key}")
    return activity[key]


def read_groups(path):
    """Return the register groups of the data file, each with its registers as patterns."""
    try:
        with open(path, "rb") as handle:
            groups = tomllib.load(handle).get("group")
    except (OSError, tomllib.TOMLDecodeError) as problem:
        fail(f"{path}: {problem}")
    if not isinstance(groups, list) or not groups:
        fail(f"{path}: no [[group]] table")
    names = set()
    for number, group in enumerate(groups, 1):
        for key, (kind, description) in GROUP_KEYS.items():
            if key not in group:
                fail(f"{path}: group {number} has no {key}")
            if not isinstance(group[key], kind) or isinstance(group[key], bool):
                fail(f"{path}: group {number}: {key} = {group[key]!r} is not {description}")
        if unknown := sorted(set(group) - set(GROUP_KEYS)):
            fail(f"{path}: group {number} ({group['name']}) has unknown keys {unknown}")
        if group["name"] in names:
            fail(f"{path}: group {group['name']} appears twice")
        names.add(group["name"])
        if group["flops"] <= 0 or not group["registers"]:
            fail(f"{path}: group {group['name']} names no register or no flip-flop count")
        if not all(math.isfinite(group[key]) and group[key] >= 0 for key in ("release_2_0", "floor")):
            fail(f"{path}: group {group['name']}: release_2_0 and floor must be numbers of at least 0")
        patterns = []
        for register in group["registers"]:
            if not isinstance(register, str) or not re.fullmatch(r"(?:[\w.]|\[\*\]|\[\d+\])+", register):
                fail(f"{path}: group {group['name']}: register {register!r} is not a name with [*] for any index")
            patterns.append((register, re.compile(re.escape(register).replace(r"\[\*\]", r"\[\d+\]"))))
        group["patterns"] = patterns
    return groups


class Where:
    """A place in the netlist, which counts its line only when a message shows it."""

    def __init__(self, path, text, offset):
        self.path, self.text, self.offset = path, text, offset

    def __str__(self):
        return f"{self.path}:{self.text.count(chr(10), 0, self.offset) + 1}"


def net_names(text, where):
    """Return the nets of one pin's connection, None for a constant bit."""
    if text.startswith("{"):
        body, position, nets = text.rstrip()[1:-1], 0, []
        while position < len(body):
            match = NET_ITEM.match(body, position)
            if not match or match.end() == position:
                fail(f"{where}: unparsed connection {text[:80]}")
            nets.append(net_name(match))
            position = match.end()
        return nets
    match = NET_ITEM.fullmatch(text)
    if not match:
        fail(f"{where}: unparsed connection {text[:80]}")
    return [net_name(match)]


def net_name(match):
    name = match.group(1) or match.group(2)
    if name is None:
        return None
    return name + (match.group(3) or "").strip()


def read_connections(path):
    """Return the instances' cells and pin connections and the output ports of the flat netlist."""
    with open(path) as handle:
        text = handle.read()
    instances = {}
    outputs = set()
    modules = 0
    position = 0
    for statement in STATEMENT.finditer(text):
        if statement.start() != position:
            fail(f"{path}:{text.count(chr(10), 0, position) + 1}: unparsed text")
        position = statement.end()
        body = statement.group(0)
        where = Where(path, text, statement.start() + len(body) - len(body.lstrip()))
        word = re.match(r"\s*(\w*)", body).group(1)
        if word == "module":
            modules += 1
            if modules > 1 or text.count("endmodule", 0, statement.start()):
                fail(f"{where}: a second module, so the netlist is not flat")
        elif word in ("input", "output", "inout"):
            match = DECLARATION.fullmatch(body)
            if not match:
                fail(f"{where}: unparsed port declaration")
            names = [name.strip() for name in match.group(4).split(",")]
            if not all(re.fullmatch(r"[A-Za-z_]\w*", name) for name in names):
                fail(f"{where}: unparsed port name")
            if word != "input":
                for name in names:
                    if match.group(2) is None:
                        outputs.add(name)
                    else:
                        high, low = int(match.group(2)), int(match.group(3))
                        outputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        elif word == "wire":
            continue
        elif word == "assign":
            fail(f"{where}: an assign statement, which the connectivity of this check does not follow")
        else:
            match = INSTANCE_STATEMENT.fullmatch(body)
            if not match:
                fail(f"{where}: unparsed statement")
            cell, name, pins_text = match.groups()
            name = name[1:] if name.startswith("\\") else name
            pins = []
            at = 0
            while at < len(pins_text):
                pin_match = PIN.match(pins_text, at)
                if not pin_match or pin_match.end() == at:
                    fail(f"{where}: unparsed pin of {name}")
                if pin_match.group(2) is not None:
                    pins.append((pin_match.group(1), net_names(pin_match.group(2), where)))
                at = pin_match.end()
            if name in instances:
                fail(f"{where}: instance {name} appears twice")
            instances[name] = (cell, pins)
    if not re.fullmatch(r"\s*endmodule\s*", text[position:]) or modules != 1:
        fail(f"{path}: the netlist is not one module ending in endmodule")
    return instances, outputs


def cell_kind(cell):
    """Return how the cone tracing treats a cell: flop, stop (other sequential cell or macro), logic or none."""
    if FLOP_CELL.fullmatch(cell):
        return "flop"
    if GATE_CELL.fullmatch(cell) or LATCH_CELL.fullmatch(cell) or cell in MACRO_CELLS:
        return "stop"
    if FILL_CELL.fullmatch(cell):
        return "none"
    if cell.startswith("sg13g2_"):
        return "logic"
    return None


def cone_reach(instances, outputs, label_of, other):
    """Return, for each combinational cell, the bit mask of the labels that its output reaches.

    The trace goes forward from the cell's output through combinational cells (buffers and inverters
    too) and stops at every pin of a flip-flop, clock gate, latch or macro and at every output port.
    A flip-flop's D or SCD pin gives the flop's label, any other stop gives other."""
    drivers = {}
    sinks = defaultdict(list)
    kinds = {}
    logic_outputs = {}
    for name, (cell, pins) in instances.items():
        kind = cell_kind(cell)
        if kind is None:
            fail(f"{name} is a {cell}, a cell this check does not know")
        kinds[name] = kind
        driven = []
        for pin_name, nets in pins:
            for net in nets:
                if net is None:
                    continue
                if pin_name in OUTPUT_PINS:
                    if net in drivers:
                        fail(f"net {net} is driven by {drivers[net]} and {name}.{pin_name}")
                    drivers[net] = f"{name}.{pin_name}"
                    driven.append((pin_name, net))
                else:
                    sinks[net].append((name, pin_name))
        # Spare gates and the revision ties of the other kind are open by design
        if kind == "logic" and not driven and SPARE_CELL.fullmatch(name):
            logic_outputs[name] = []
            continue
        if kind == "logic":
            if not driven or not all(pin_name in LOGIC_OUTPUTS for pin_name, _ in driven):
                fail(f"{name} ({cell}): outputs {sorted(pin_name for pin_name, _ in driven)}, "
                     f"not one of {sorted(LOGIC_OUTPUTS)}")
            logic_outputs[name] = [net for _, net in driven]
    # depth first over the nets: a net's mask is that of the stops on it and of the outputs of the
    # combinational cells it feeds
    mask = {}
    state = {}
    reach = {}
    for start_cell, start_nets in logic_outputs.items():
        for start in start_nets:
            if start in mask:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if state.get(net) is None:
                    state[net] = "open"
                    for sink, _ in sinks.get(net, ()):
                        if kinds[sink] == "logic":
                            for following in logic_outputs[sink]:
                                if state.get(following) == "open":
                                    fail(f"combinational loop through net {following}")
                                if following not in mask:
                                    stack.append(following)
                    continue
                stack.pop()
                if net in mask or state[net] == "done":
                    continue
                bits = other if net in outputs else 0
                for sink, pin_name in sinks.get(net, ()):
                    kind = kinds[sink]
                    if kind == "logic":
                        for following in logic_outputs[sink]:
                            bits |= mask[following]
                    elif kind == "flop":
                        bits |= label_of(sink) if pin_name in FLOP_DATA_PINS else other
                    elif kind == "stop":
                        bits |= other
                mask[net] = bits
                state[net] = "done"
        reach[start_cell] = 0
        for net in start_nets:
            reach[start_cell] |= mask[net]
    return reach


def main():
    parser = argparse.ArgumentParser(description="Activity and power of the workload in the sign-off's power window")
    parser.add_argument("--signoff", default="build/signoff/windhover_bha", help="the sign-off's output folder")
    parser.add_argument("--netlist", default="build/layout/6_final.v", help="final netlist of the same layout")
    parser.add_argument("--def", dest="def_path", default="build/layout/6_final.def", help="final DEF of the same layout")
    parser.add_argument("--config", default="signoff/windhover_bha.toml", help="sign-off configuration of the run")
    parser.add_argument("--rtl", default="rtl", help="RTL folder")
    parser.add_argument("--design", default="design.json", help="design description with the clock periods")
    parser.add_argument("--tolerance", type=float, default=1.0,
                        help="percent below one toggle per clk_core cycle that still counts as every cycle")
    parser.add_argument("--min-delay-line-share", type=float,
                        help="fail when fewer delay-line bits (percent) toggle in every cycle")
    parser.add_argument("--groups", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                         "register_groups.toml"),
                        help="register groups with their flip-flop counts, release 2.0 rates and floors")
    parser.add_argument("--csv", help="write the figures here as well")
    arguments = parser.parse_args()

    activity_path = os.path.join(arguments.signoff, "activity", "activity.tcl")
    instances_path = os.path.join(arguments.signoff, "power", "instances.tsv")
    report_path = os.path.join(arguments.signoff, "report.json")
    for path in (activity_path, instances_path, report_path, arguments.netlist, arguments.def_path, arguments.config,
                 arguments.rtl, arguments.groups):
        if not os.path.exists(path):
            fail(f"no {path}")
    groups = read_groups(arguments.groups)
    figures = []

    def keep(section, row, column, value):
        figures.append((section, row, column, value))

    # read the run
    try:
        start_ns, end_ns, window_ns, window = read_window(report_path)
        with open(report_path) as handle:
            report = json.load(handle)["figures"]
        say(f"read {report_path}: window {window}")
        activity = read_activity(activity_path)
        say(f"read {activity_path}: {len(activity)} pins and nets")
    except (OSError, ValueError, KeyError, Unreadable) as problem:
        fail(problem)
    cells = read_netlist(arguments.netlist)
    say(f"read {arguments.netlist}: {len(cells)} instances")
    rows = read_instances(instances_path)
    say(f"read {instances_path}: {len(rows)} instances")
    # The netlist has no fill cells, the DEF has every instance
    components = read_component_count(arguments.def_path)
    if components != len(rows):
        fail(f"{arguments.def_path} holds {components} instances, the power table {len(rows)}")
    analysed = {row[0] for row in rows}
    if missing := sorted(set(cells) - analysed):
        fail(f"{len(missing)} netlist instances are not in the power table (first {missing[0]}), "
             "so the netlist is not the one the sign-off ran on")
    keep("window", "window", "start_ns", start_ns)
    keep("window", "window", "end_ns", end_ns)

    # clocks of the run against the design's periods
    with open(arguments.design) as stream:
        design_periods = {clock["port"]: clock["period_ns"] for clock in json.load(stream)["clocks"]}
    clocks = {}
    for port in ("clk_core", "pclk"):
        if port not in activity:
            fail(f"no activity for the port {port}")
        clocks[port] = activity[port][0] / 2.0
        if clocks[port] <= 0:
            fail(f"{port} stands still in the window")
        period = design_periods.get(port)
        if not isinstance(period, (int, float)) or abs(1e9 / clocks[port] / period - 1) > 0.01:
            fail(f"{port} runs at {1e9 / clocks[port]:.4f} ns, not the signed-off {period} ns")
    core_hz = clocks["clk_core"]
    cycles = core_hz * window_ns * 1e-9
    say(f"clk_core {1e9 / core_hz:.4f} ns, {cycles:.0f} cycles in the window; pclk {1e9 / clocks['pclk']:.4f} ns")
    keep("window", "window", "clk_core_cycles", cycles)
    print()

    # delay line bits
    segments, taps, width, ref_words = read_rtl(arguments.rtl)
    expected = segments * taps * 2 * width
    found = {}
    for name, cell in cells.items():
        match = TAP_FLOP.fullmatch(name)
        if not match:
            continue
        if not FLOP_CELL.fullmatch(cell):
            fail(f"{name} is a {cell}, not a flip-flop")
        key = (int(match.group(1)), match.group(2), int(match.group(3)), int(match.group(4)))
        if key in found:
            fail(f"delay-line bit {key} is held by {found[key]} and {name}")
        found[key] = name
    wanted = {(segment, channel, tap, bit) for segment in range(segments) for channel in "iq"
              for tap in range(taps) for bit in range(width)}
    if len(found) != expected or set(found) != wanted:
        absent = sorted(wanted - set(found))
        fail(f"{len(found)} delay-line flip-flops in the netlist, the RTL gives {segments} x {taps} x 2 x {width} = {expected}"
             + (f" (first absent: segment {absent[0][0]} tap_{absent[0][1]}[{absent[0][2]}][{absent[0][3]}])" if absent else ""))
    floor = 1.0 - arguments.tolerance / 100.0
    by_segment = defaultdict(list)
    for key, name in sorted(found.items()):
        toggles_hz, _ = pin(activity, name, "Q")
        clock_hz, _ = pin(activity, name, "CLK")
        by_segment[key[0]].append((toggles_hz / core_hz, toggles_hz / (clock_hz / 2.0) if clock_hz else 0.0))
    every = sum(1 for values in by_segment.values() for per_cycle, _ in values if per_cycle >= floor)
    every_edge = sum(1 for values in by_segment.values() for _, per_edge in values if per_edge >= floor)
    share = 100.0 * every / expected
    say(f"delay line: {expected} bits ({segments} segments x {taps} taps x I, Q x {width} bits), "
        f"every cycle = at least {floor:.2f} toggles per clk_core cycle")
    body = []
    for segment, values in sorted(by_segment.items()):
        per_cycle = [value for value, _ in values]
        body.append((segment, len(values), sum(1 for value in per_cycle if value >= floor),
                     f"{min(per_cycle):.4f}", f"{statistics.median(per_cycle):.4f}", f"{max(per_cycle):.4f}",
                     sum(1 for _, value in values if value >= floor)))
        keep("delay_line", f"segment {segment}", "every_cycle_bits", body[-1][2])
    all_cycle = [value for values in by_segment.values() for value, _ in values]
    body.append(("all", expected, every, f"{min(all_cycle):.4f}", f"{statistics.median(all_cycle):.4f}",
                 f"{max(all_cycle):.4f}", every_edge))
    table(["segment", "bits", "every cycle", "min tog/cyc", "median", "max", "every tap edge"], body,
          [">", ">", ">", ">", ">", ">", ">"])
    say(f"delay line: {every} of {expected} bits toggle in every clk_core cycle of the window, {share:.1f}%")
    say(f"delay line: {every_edge} of {expected} bits toggle on every edge of their own gated clock")
    keep("delay_line", "all", "every_cycle_bits", every)
    keep("delay_line", "all", "every_cycle_pct", share)
    keep("delay_line", "all", "every_edge_bits", every_edge)
    print()

    # macro accesses
    macros = {name: cell for name, cell in cells.items() if cell in MACRO_CELLS}
    records = {}
    for name in macros:
        if match := RECORD_MACRO.fullmatch(name):
            records[int(match.group(1))] = name
    if HISTORY not in macros:
        fail(f"no signature history macro {HISTORY} in the netlist")
    if sorted(records) != list(range(2 * WORDS_PER_RECORD)):
        fail(f"record macros {sorted(records)} in the netlist, expected 0 to {2 * WORDS_PER_RECORD - 1}")
    accesses = {}
    for name in [HISTORY] + [records[index] for index in sorted(records)]:
        clock_hz = pin(activity, name, "A_CLK")[0] / 2.0
        if abs(clock_hz / core_hz - 1) > 0.01:
            fail(f"{name}.A_CLK runs at {clock_hz / core_hz:.3f} times clk_core, so its enable duties do not count its edges")
        if pin(activity, name, "A_BIST_EN")[1] > 0:
            fail(f"{name}.A_BIST_EN is high in the window, and accesses over the BIST port are not counted")
        try:
            accesses[name] = access_shares(*(pin(activity, name, state)[1] for state in STATE_PINS), name)
        except Unreadable as problem:
            fail(problem)
    history = accesses[HISTORY]
    say(f"signature history ({HISTORY}), from the A_MEN, A_WEN and A_REN duties:")
    table(["access", "per clk_core cycle", "per second", "in the window"],
          [(kind, f"{history[kind]:.6f}", f"{history[kind] * core_hz:.4g}", f"{history[kind] * cycles:.0f}")
           for kind in ("read", "write")], ["<", ">", ">", ">"])
    keep("signature_history", HISTORY, "reads_per_cycle", history["read"])
    keep("signature_history", HISTORY, "writes_per_cycle", history["write"])

    say(f"record banks (word k of bank b in macro {WORDS_PER_RECORD}b + k):")
    body = []
    for index in sorted(records):
        shares = accesses[records[index]]
        body.append((index // WORDS_PER_RECORD, records[index], f"{shares['write']:.6f}", f"{shares['read']:.6f}",
                     f"{shares['write'] * cycles:.0f}", f"{shares['read'] * cycles:.0f}"))
        keep("record_macro", records[index], "writes_per_cycle", shares["write"])
        keep("record_macro", records[index], "reads_per_cycle", shares["read"])
    table(["bank", "macro", "writes/cycle", "reads/cycle", "writes", "reads"], body, [">", "<", ">", ">", ">", ">"])
    body = []
    for bank in (0, 1):
        members = [accesses[records[index]] for index in sorted(records) if index // WORDS_PER_RECORD == bank]
        written = [shares["write"] for shares in members]
        # A record is written to all four words at once and read back one word at a time
        if max(written) - min(written) > 1e-5:
            fail(f"record bank {bank}: its macros see different write duties {written}, so a record is not four words")
        writes = statistics.mean(written)
        reads = sum(shares["read"] for shares in members) / WORDS_PER_RECORD
        body.append((bank, f"{writes:.6f}", f"{reads:.6f}", f"{writes * core_hz:.4g}", f"{reads * core_hz:.4g}",
                     f"{writes * cycles:.1f}", f"{reads * cycles:.1f}"))
        keep("record_bank", f"bank {bank}", "records_written_per_s", writes * core_hz)
        keep("record_bank", f"bank {bank}", "records_read_per_s", reads * core_hz)
    table(["bank", "records written/cycle", "read/cycle", "written/s", "read/s", "written", "read"], body,
          [">", ">", ">", ">", ">", ">", ">"])

    # clock gates
    gates = defaultdict(list)
    for name, cell in cells.items():
        if GATE_CELL.fullmatch(cell):
            match = re.fullmatch(r"(.+)\.u_cell(_copy\d+)?", name)
            if not match:
                fail(f"clock gate {name} is not the cell of a clock gate wrapper")
            gates[match.group(1)].append(name)
    grouped = defaultdict(list)
    detail = []
    for wrapper, copies in sorted(gates.items()):
        group = next(((unit, kind) for pattern, unit, kind in GATE_GROUPS if re.fullmatch(pattern, wrapper)), None)
        if not group:
            fail(f"clock gate {wrapper} belongs to no group of the clock gating table")
        enabled = []
        duties = []
        roots = set()
        for copy in copies:
            clock_hz = pin(activity, copy, "CLK")[0] / 2.0
            root = next((port for port, hz in clocks.items() if abs(clock_hz / hz - 1) <= 0.01), None)
            if not root:
                fail(f"{copy}.CLK runs at {clock_hz:.4g} Hz, neither clk_core nor pclk")
            roots.add(root)
            if pin(activity, copy, "SCE")[1] > 0:
                fail(f"{copy}.SCE is high in the window")
            enabled.append(pin(activity, copy, "GCLK")[0] / 2.0 / clocks[root])
            duties.append(pin(activity, copy, "GATE")[1])
        if len(roots) != 1:
            fail(f"the copies of {wrapper} are on different clocks")
        spread = max(enabled) - min(enabled)
        if spread > 1e-3:
            fail(f"the copies of {wrapper} differ by {spread:.4f} in their enabled share")
        share_enabled = statistics.mean(enabled)
        grouped[group].append((share_enabled, len(copies)))
        detail.append((group[0], group[1], wrapper, root, len(copies), f"{100 * share_enabled:.2f}",
                       f"{100 * statistics.mean(duties):.2f}"))
        keep("clock_gate", wrapper, "enabled_pct", 100 * share_enabled)
    if absent := [kind for pattern, unit, kind in GATE_GROUPS if (unit, kind) not in grouped]:
        fail(f"no clock gate for {', '.join(absent)}")
    words = len(grouped[("u_correlator", "REF word per segment")])
    if words != ref_words:
        fail(f"{words} REF word gates in the netlist, the RTL gives {ref_words}")
    say(f"clock gates: {len(gates)} gates in {sum(len(copies) for copies in gates.values())} cells, "
        "enabled share = gated clock edges over its root clock's")
    body = []
    for pattern, unit, kind in GATE_GROUPS:
        members = grouped[(unit, kind)]
        shares = [value for value, _ in members]
        body.append((unit, kind, len(members), sum(count for _, count in members), f"{100 * statistics.mean(shares):.2f}",
                     f"{100 * min(shares):.2f}", f"{100 * max(shares):.2f}"))
        keep("clock_gate_group", f"{unit} {kind}", "enabled_pct", 100 * statistics.mean(shares))
    table(["unit", "gate", "gates", "cells", "enabled % mean", "min", "max"], body, ["<", "<", ">", ">", ">", ">", ">"])
    say("clock gates, each:")
    order = [kind for _, _, kind in GATE_GROUPS]
    detail.sort(key=lambda row: (order.index(row[1]), natural(row[2])))
    table(["unit", "gate", "instance", "clock", "cells", "enabled %", "GATE duty %"], detail,
          ["<", "<", "<", "<", ">", ">", ">"])

    # power by group
    try:
        with open(arguments.config, "rb") as handle:
            allowance_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    except (OSError, tomllib.TOMLDecodeError) as problem:
        fail(f"{arguments.config}: {problem}")
    for key in [key for _, key in REPORT_GROUPS] + ["power_mw", "workload_energy_nj"]:
        if not isinstance(report.get(key), (int, float)):
            fail(f"{report_path}: no figure {key}")
    total_mw = report["power_mw"]
    say(f"power by group ({report_path}):")
    body = [(label, f"{report[key]:.3f}", f"{100 * report[key] / total_mw:.1f}") for label, key in REPORT_GROUPS]
    body.append(("total", f"{total_mw:.3f}", "100.0"))
    table(["group", "mW", "%"], body, ["<", ">", ">"])
    kinds = sum(report[key] for _, key in REPORT_GROUPS[3:])
    if abs(kinds - total_mw) > SUM_TOLERANCE_MW:
        fail(f"the cell kinds add to {kinds:.4f} mW, not the power_mw {total_mw:.4f}")
    say(f"energy in the window: {report['workload_energy_nj']:.1f} nJ over {window_ns / 1e3:.2f} us")
    for label, key in REPORT_GROUPS:
        keep("power_group", label, "mw", report[key])
    print()

    # power by unit
    units = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, cell, internal, switching, leakage, total in rows:
        if name.startswith("u_"):
            unit = name.split(".")[0]
        elif SPARE_CELL.fullmatch(name):
            unit = "spare cells"
        elif FILL_CELL.fullmatch(cell):
            unit = "fill, tap, antenna"
        elif CLOCK_BUFFER.fullmatch(name):
            unit = "clock tree buffers"
        else:
            unit = "top level"
        extra = allowance_mw.get(cell, 0.0) / 1e3
        sums = units[unit]
        sums[0] += 1
        for index, value in enumerate((internal, switching, leakage, extra, total + extra), 1):
            sums[index] += value
    for cell in allowance_mw:
        if not any(row[1] == cell for row in rows):
            fail(f"{arguments.config}: macro_mw names {cell}, which has no instance")
    order = sorted((unit for unit in units if unit.startswith("u_")), key=lambda unit: -units[unit][5])
    order += [unit for unit in ("clock tree buffers", "spare cells", "top level", "fill, tap, antenna") if unit in units]
    body = []
    for unit in order:
        count, internal, switching, leakage, extra, total = units[unit]
        body.append((unit, count, milliwatts(internal, 3), milliwatts(switching, 3), milliwatts(leakage, 4),
                     milliwatts(extra, 4), milliwatts(total, 3), f"{100 * total * 1e3 / total_mw:.1f}"))
        keep("power_unit", unit, "mw", total * 1e3)
    sums = [sum(units[unit][index] for unit in units) for index in range(6)]
    body.append(("total", sums[0], milliwatts(sums[1], 3), milliwatts(sums[2], 3), milliwatts(sums[3], 4),
                 milliwatts(sums[4], 4), milliwatts(sums[5], 3), "100.0"))
    say(f"power by unit ({instances_path}, with macro_mw of {arguments.config}):")
    table(["unit", "cells", "internal mW", "switching mW", "leakage mW", "macro_mw mW", "total mW", "%"], body,
          ["<", ">", ">", ">", ">", ">", ">", ">"])
    for index, (label, key) in enumerate(REPORT_GROUPS[:3], 1):
        if abs(sums[index] * 1e3 - report[key]) > SUM_TOLERANCE_MW:
            fail(f"the instances' {label} power adds to {sums[index] * 1e3:.4f} mW, not the report's {report[key]:.4f}")
    if abs(sums[5] * 1e3 - total_mw) > SUM_TOLERANCE_MW:
        fail(f"the units add to {sums[5] * 1e3:.4f} mW, not the power_mw {total_mw:.4f}; "
             "check that macro_mw is the one the run used")
    say(f"units add to {sums[5] * 1e3:.4f} mW, power_mw {total_mw:.4f}")
    print()

    # register groups
    members = [[] for _ in groups]
    owner = {}
    matched = set()
    for name, cell in cells.items():
        if not FLOP_CELL.fullmatch(cell):
            continue
        register = REGISTER.fullmatch(name).group(1)
        for index, group in enumerate(groups):
            for text, pattern in group["patterns"]:
                if pattern.fullmatch(register):
                    matched.add((index, text))
                    if name in owner and owner[name] != index:
                        fail(f"flip-flop {name} matches the groups {groups[owner[name]]['name']} and {group['name']}")
                    if owner.get(name) != index:
                        owner[name] = index
                        members[index].append(name)
    for index, group in enumerate(groups):
        if not members[index]:
            fail(f"register group {group['name']} matches no flip-flop")
        for text, _ in group["patterns"]:
            if (index, text) not in matched:
                fail(f"register group {group['name']}: {text} matches no flip-flop")
        if len(members[index]) != group["flops"]:
            fail(f"register group {group['name']} has {len(members[index])} flip-flops in the netlist, "
                 f"not the {group['flops']} of {arguments.groups}")
    instances, outputs = read_connections(arguments.netlist)
    if set(instances) != set(cells):
        fail(f"{arguments.netlist}: the connectivity and the instance list disagree")
    other = 1 << len(groups)
    reach = cone_reach(instances, outputs, lambda name: 1 << owner[name] if name in owner else other, other)
    power_w = {row[0]: row[5] for row in rows}
    flop_w = [sum(power_w[name] for name in names) for names in members]
    cone_w = [0.0] * len(groups)
    cone_cells = [0] * len(groups)
    unattributed = {"several groups": [0, 0.0], "one group and other stops": [0, 0.0], "no group": [0, 0.0]}
    for name, bits in reach.items():
        single = [index for index in range(len(groups)) if bits == 1 << index]
        if single:
            cone_w[single[0]] += power_w[name]
            cone_cells[single[0]] += 1
            continue
        groups_reached = bin(bits & (other - 1)).count("1")
        kind = "several groups" if groups_reached > 1 else "one group and other stops" if groups_reached else "no group"
        unattributed[kind][0] += 1
        unattributed[kind][1] += power_w[name]
    rates = []
    below = []
    for index, group in enumerate(groups):
        per_cycle = [pin(activity, name, "Q")[0] / core_hz for name in members[index]]
        rates.append(statistics.mean(per_cycle))
        if rates[-1] < group["floor"]:
            below.append(f"{group['name']} {rates[-1]:.6f} < floor {group['floor']:g}")
    say(f"register groups ({arguments.groups}): mean toggles per bit per clk_core cycle of the flip-flops' Q, "
        "power of the flip-flops and of the combinational cells that feed only the group, in % of power_mw")
    body = []
    for index, group in enumerate(groups):
        total_w = flop_w[index] + cone_w[index]
        body.append((group["name"], len(members[index]), f"{rates[index]:.4f}", f"{group['release_2_0']:.4f}",
                     f"{group['floor']:.4f}", f"{100 * total_w * 1e3 / total_mw:.2f}"))
        keep("register_group", group["name"], "toggles_per_bit_cycle", rates[index])
        keep("register_group", group["name"], "power_pct", 100 * total_w * 1e3 / total_mw)
        keep("register_group", group["name"], "power_mw", total_w * 1e3)
        keep("register_group", group["name"], "flops", len(members[index]))
    table(["group", "flops", "tog/bit/cycle", "release 2.0", "floor", "power %"], body,
          ["<", ">", ">", ">", ">", ">"])
    say("register groups, power (cone = combinational cells whose every stop is a D or SCD pin "
        "of the group's flip-flops):")

    def power_row(label, flops, flops_w, cone_count, cones_w):
        return (label, flops, milliwatts(flops_w, 4), f"{100 * flops_w * 1e3 / total_mw:.2f}", cone_count,
                milliwatts(cones_w, 4), f"{100 * cones_w * 1e3 / total_mw:.2f}", milliwatts(flops_w + cones_w, 4),
                f"{100 * (flops_w + cones_w) * 1e3 / total_mw:.2f}")

    body = [power_row(group["name"], len(members[index]), flop_w[index], cone_cells[index], cone_w[index])
            for index, group in enumerate(groups)]
    body.append(power_row("sum", sum(len(names) for names in members), sum(flop_w), sum(cone_cells), sum(cone_w)))
    table(["group", "flops", "flop mW", "flop %", "cone cells", "cone mW", "cone %", "total mW", "total %"], body,
          ["<", ">", ">", ">", ">", ">", ">", ">", ">"])
    say(f"combinational cells traced: {len(reach)}, {sum(cone_cells)} in a group's cone; not attributed: "
        + ", ".join(f"{count} reaching {kind} ({milliwatts(watts, 4)} mW)"
                    for kind, (count, watts) in unattributed.items()))

    if arguments.csv:
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["section", "row", "figure", "value"])
            writer.writerows(figures)
        say(f"wrote {arguments.csv}")

    problems = []
    if arguments.min_delay_line_share is not None and share < arguments.min_delay_line_share:
        problems.append(f"{share:.1f}% of the delay-line bits toggle in every cycle, "
                        f"below {arguments.min_delay_line_share:g}%")
    if below:
        problems.append("register groups below their floor in toggles per bit per clk_core cycle: " + ", ".join(below))
    if problems:
        fail("; ".join(problems))
    say("PASS")


if __name__ == "__main__":
    main()
