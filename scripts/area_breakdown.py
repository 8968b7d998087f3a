#!/usr/bin/env python3
# Synthesized cells and area by unit and by correlator sub-block

import argparse
import re
import sys
from collections import defaultdict

UNIT_GROUPS = [
    ("correlator", ["u_correlator"]),
    ("search", ["u_search"]),
    ("detector", ["u_detector"]),
    ("logger", ["u_logger"]),
    ("apb_bist", ["u_apb", "u_bist"]),
    ("ctrl_events", ["u_ctrl", "u_events"]),
]

# Correlator rows by register name, first match wins. Cells of the segment
# and frequency estimator instances go to their rows by instance path.
CORRELATOR_ROWS = [
    (r"g_segment\[(\d+)\]\.u_segment/", "segment {0}"),
    (r"u_freq/", "frequency estimator (u_freq)"),
    (r"ref_word$", "reference store"),
    (r"(negative_i|negative_q|count_segment|count_busy|count_tap)$", "negative-part counts"),
    (r"(power|metric)$", "squares and ten-way sum"),
    (r"(held_metric|held_time|held_seen|held_s|held_t|late_s|late_t)$", "peak and held working set"),
    (r"(det_valid|det_data|window_count|last_metric)$", "detection"),
    (r"(symbol_time|pending|pending_close|pending_time|pending_age)$", "timestamps and pending boundary"),
    (r"(fill_count|stage_valid|stage_qual|input_i|input_q)$", "fill count, valid bits and input delay"),
]
CORRELATOR_GATES = {
    "u_correlator.u_tap_gate.u_cell": "fill count, valid bits and input delay",
    "u_correlator.u_held_gate.u_cell": "peak and held working set",
}
# Logic of the correlator whose cone ends in another unit is the reference
# readback, the only combinational output of the unit.
CORRELATOR_OUTPUTS = {"u_ctrl": "reference readback"}

# Synthesis may move the readback multiplexer into the register map across
# the unit border. Logic elsewhere that is fed by the reference words and
# their read address alone is that multiplexer.
READBACK_SOURCES = {"u_correlator/ref_word", "u_ctrl/ref_addr"}

CORRELATOR_ORDER = [f"segment {k}" for k in range(10)] + [
    "reference store", "reference readback", "negative-part counts",
    "squares and ten-way sum", "peak and held working set",
    "frequency estimator (u_freq)", "fill count, valid bits and input delay",
    "detection", "timestamps and pending boundary", "shared"]


class BreakdownError(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(
    r'(?P<open>\w+)\s*\(\s*(?P<arg>[^)]*?)\s*\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<attr>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n]+?)[ \t]*(?:;|(?=\n))'
    r'|(?P<call>\w+)\s*\([^)]*\)\s*;'
    r'|(?P<space>\s+)')


class Cell:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.outputs = set()
        self.inputs = set()
        self.kind = "logic"


def read_liberty(path, cells):
    text = open(path).read()
    # Turn comments into blank lines and continuations into carriage
    # returns, so that error messages keep their line numbers
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n") + " ", text, flags=re.S)
    text = text.replace("\\\n", "\r")
    stack = []
    cell = None
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + text.count("\r", 0, position) + 1
            raise BreakdownError(f"{path}:{line}: cannot parse Liberty text")
        position = match.end()
        if match.group("open"):
            group, arg = match.group("open"), match.group("arg").strip('"')
            stack.append((group, arg))
            if group == "cell" and len(stack) == 2:
                cell = cells.setdefault(arg, Cell(arg))
            elif cell and group in ("ff", "ff_bank"):
                cell.kind = "flop"
            elif cell and group in ("latch", "latch_bank") and cell.kind == "logic":
                cell.kind = "latch"
            elif cell and group == "memory":
                cell.kind = "macro"
        elif match.group("close"):
            if not stack:
                line = text.count("\n", 0, position) + text.count("\r", 0, position) + 1
                raise BreakdownError(f"{path}:{line}: unbalanced brace")
            group, _ = stack.pop()
            if group == "cell" and len(stack) == 1:
                if cell.area is None:
                    raise BreakdownError(f"{path}: cell {cell.name} has no area")
                cell = None
        elif match.group("attr") and cell:
            name, value = match.group("attr"), match.group("value").strip('"')
            if name == "area" and len(stack) == 2:
                cell.area = float(value)
            elif name == "clock_gating_integrated_cell":
                cell.kind = "gate"
            elif name == "direction" and stack[-1][0] in ("pin", "bus") and len(stack) == 3:
                pin = stack[-1][1]
                (cell.outputs if value == "output" else cell.inputs).add(pin)
    if stack:
        raise BreakdownError(f"{path}: {len(stack)} groups left open")


# Netlist

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
DECLARATION = re.compile(rf"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?({NAME})\s*;\s*$")
INSTANCE = re.compile(rf"^\s*([A-Za-z_]\w*)\s+({NAME})\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")
NET = re.compile(rf"^\s*({NAME})\s*$")
CONSTANT = re.compile(r"^\s*\d*'[bh][01xz]+\s*$")


def clean(name):
    return name[1:] if name.startswith("\\") else name


def parse_nets(expression, where):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{") and expression.endswith("}"):
        parts = expression[1:-1].split(",")
    else:
        parts = [expression]
    nets = []
    for part in parts:
        if CONSTANT.match(part):
            continue
        match = NET.match(part)
        if not match:
            raise BreakdownError(f"{where}: cannot parse connection {part.strip()!r}")
        nets.append(clean(match.group(1)))
    return nets


def read_netlist(path, cells):
    instances = {}
    outputs = set()
    inputs = set()
    lines = open(path).read().split("\n")
    number = 0
    in_header = False
    current = None
    while number < len(lines):
        line = lines[number]
        number += 1
        where = f"{path}:{number}"
        stripped = line.strip()
        if current is not None:
            if stripped == ");":
                current = None
                continue
            match = CONNECTION.match(line)
            if not match:
                raise BreakdownError(f"{where}: cannot parse line {stripped[:60]!r}")
            current["pins"].append((match.group(1), parse_nets(match.group(2), where)))
            continue
        if in_header:
            in_header = not stripped.endswith(");")
            continue
        if not stripped or re.match(r"^/\*.*\*/$", stripped) or stripped == "endmodule":
            continue
        if stripped.startswith("module "):
            in_header = not stripped.endswith(");")
            continue
        match = DECLARATION.match(line)
        if match:
            direction, msb, lsb, name = match.groups()
            name = clean(name)
            if direction == "wire":
                continue
            if msb is None:
                bits = [name]
            else:
                low, high = sorted((int(msb), int(lsb)))
                bits = [f"{name}[{index}]" for index in range(low, high + 1)]
            (outputs if direction == "output" else inputs).update(bits)
            continue
        match = INSTANCE.match(line)
        if match:
            master, name = match.group(1), clean(match.group(2))
            if master not in cells:
                raise BreakdownError(f"{where}: cell {master} is in no Liberty file read")
            if name in instances:
                raise BreakdownError(f"{where}: instance {name} appears twice")
            current = {"master": master, "pins": []}
            instances[name] = current
            continue
        raise BreakdownError(f"{where}: cannot parse line {stripped[:60]!r}")
    if current is not None or in_header:
        raise BreakdownError(f"{path}: ends inside a statement")
    return instances, inputs, outputs


def read_registers(path):
    source_of = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            raise BreakdownError(f"{path}:{number}: expected 6 fields, found {len(fields)}")
        source, fate, instance = fields[0], fields[1], fields[2]
        if fate == "kept":
            source_of[instance] = source
    return source_of


# Cones

class Design:
    def __init__(self, instances, outputs, cells, source_of):
        self.instances = instances
        self.outputs = outputs
        self.cells = cells
        self.source_of = source_of
        self.loads = defaultdict(list)
        self.driver = {}
        for name, instance in instances.items():
            cell = cells[instance["master"]]
            for pin, nets in instance["pins"]:
                if pin not in cell.inputs and pin not in cell.outputs:
                    raise BreakdownError(f"instance {name}: {instance['master']} has no pin {pin}")
                for net in nets:
                    if pin in cell.inputs:
                        self.loads[net].append(name)
                    elif net in self.driver:
                        raise BreakdownError(f"net {net} has two drivers, {self.driver[net]} and {name}")
                    else:
                        self.driver[net] = name
        self.reach = {}
        self.sources = {}

    def cell(self, name):
        return self.cells[self.instances[name]["master"]]

    def is_logic(self, name):
        return self.cell(name).kind == "logic"

    def nets(self, name, pins):
        return [net for pin, nets in self.instances[name]["pins"] if pin in pins for net in nets]

    def walk(self, start, memo, neighbours, ends):
        # Depth-first over the logic cells without recursion, since adder
        # chains run deep, and fail on a combinational loop
        stack = [(start, False)]
        active = set()
        while stack:
            name, expanded = stack.pop()
            if name in memo:
                continue
            following = neighbours(name)
            logic = [other for other in following if other and self.is_logic(other)]
            if not expanded:
                active.add(name)
                stack.append((name, True))
                for other in logic:
                    if other in active:
                        raise BreakdownError(f"combinational loop through {name} and {other}")
                    if other not in memo:
                        stack.append((other, False))
                continue
            reached = set(ends(name))
            for other in logic:
                reached |= memo[other]
            memo[name] = frozenset(reached)
            active.discard(name)
        return memo[start]

    def endpoints(self, start):
        # Registers, macros, clock gates and ports in the fan-out cone
        def loads(name):
            return [load for net in self.nets(name, self.cell(name).outputs) for load in self.loads[net]]

        def ends(name):
            found = {("port", re.sub(r"\[\d+\]$", "", net))
                     for net in self.nets(name, self.cell(name).outputs) if net in self.outputs}
            found |= {("register", load) for load in loads(name) if not self.is_logic(load)}
            return found

        return self.walk(start, self.reach, loads, ends)

    def fan_in(self, start):
        # Register names and input ports in the fan-in cone
        def drivers(name):
            return [self.driver.get(net) for net in self.nets(name, self.cell(name).inputs)]

        def ends(name):
            found = set()
            for net in self.nets(name, self.cell(name).inputs):
                if net not in self.driver:
                    found.add("port " + re.sub(r"\[\d+\]$", "", net))
                elif not self.is_logic(self.driver[net]):
                    found.add(self.register_name(self.driver[net]))
            return found

        return self.walk(start, self.sources, drivers, ends)

    def register_name(self, name):
        # RTL register without its bit indices, or the instance path of a
        # macro or clock gate
        if self.cell(name).kind == "flop":
            if name not in self.source_of:
                raise BreakdownError(f"flop {name} is not in the register record")
            return re.sub(r"(\[\d+\])+$", "", self.source_of[name])
        return name


def unit_of(name):
    return re.split(r"[./]", name, maxsplit=1)[0]


def group_of(unit):
    for group, units in UNIT_GROUPS:
        if unit in units:
            return group
    return "other"


# Tables

class Tally:
    def __init__(self):
        self.cells = 0
        self.flops = 0
        self.area = 0.0
        self.flop_area = 0.0

    def add(self, cell):
        self.cells += 1
        self.area += cell.area
        if cell.kind in ("flop", "latch", "gate"):
            self.flops += 1
            self.flop_area += cell.area

    def merge(self, other):
        self.cells += other.cells
        self.flops += other.flops
        self.area += other.area
        self.flop_area += other.flop_area


def table(title, rows, estimates=None):
    lines = [title]
    header = f"{'row':<44} {'cells':>7} {'flops':>6} {'logic':>6} {'area um2':>11} {'flop um2':>10} {'logic um2':>10}"
    if estimates:
        header += f" {'estimate':>9} {'ratio':>6}"
    lines.append(header)
    for label, tally in rows:
        line = (f"{label:<44} {tally.cells:>7} {tally.flops:>6} {tally.cells - tally.flops:>6} "
                f"{tally.area:>11.1f} {tally.flop_area:>10.1f} {tally.area - tally.flop_area:>10.1f}")
        if estimates and label in estimates:
            line += f" {estimates[label]:>9} {tally.cells / estimates[label]:>6.2f}"
        lines.append(line)
    return "\n".join(lines)


def unit_tables(design):
    groups = defaultdict(Tally)
    macros = defaultdict(Tally)
    other_units = defaultdict(Tally)
    for name, instance in design.instances.items():
        cell = design.cells[instance["master"]]
        group = group_of(unit_of(name))
        if cell.kind == "macro":
            macros[group].add(cell)
        else:
            groups[group].add(cell)
            if group == "other":
                other_units[unit_of(name) if name.startswith("u_") else "top-level logic"].add(cell)
    order = [group for group, _ in UNIT_GROUPS] + ["other"]
    total, macro_total, everything = Tally(), Tally(), Tally()
    rows = []
    for group in order:
        tally = Tally()
        tally.merge(groups[group])
        total.merge(groups[group])
        macro_total.merge(macros[group])
        rows.append((group, tally))
    rows.append(("total without macros", total))
    estimates = {"correlator": 14500, "search": 5600, "detector": 2000, "logger": 1200,
                 "apb_bist": 3500, "ctrl_events": 5000}
    text = [table("Units, standard cells without the SRAM macros", rows, estimates)]
    everything.merge(total)
    everything.merge(macro_total)
    macro_rows = [(f"macros in {group}", macros[group]) for group in order if macros[group].cells]
    macro_rows += [("macros", macro_total), ("total with macros", everything)]
    text.append(table("SRAM macros", macro_rows))
    text.append(table("Group other, by instance", sorted(other_units.items(), key=lambda item: -item[1].cells)))
    return "\n\n".join(text), total, everything


def correlator_row(design, name):
    # Row of a cell that belongs to a row by itself, or None for logic at
    # the correlator's own level
    cell = design.cell(name)
    if name in CORRELATOR_GATES:
        return CORRELATOR_GATES[name]
    segment = re.match(r"u_correlator\.g_segment\[(\d+)\]\.u_segment\.", name)
    if segment:
        return f"segment {segment.group(1)}"
    if name.startswith("u_correlator.u_freq."):
        return "frequency estimator (u_freq)"
    if cell.kind == "logic":
        return None
    return correlator_register_row(design.register_name(name).replace("u_correlator/", "", 1), name)


def correlator_register_row(register, name):
    for pattern, label in CORRELATOR_ROWS:
        match = re.match(pattern, register) if "/" in pattern else re.fullmatch(pattern, register)
        if match:
            return label.format(*match.groups())
    raise BreakdownError(f"register {register} ({name}) fits no correlator row")


def endpoint_row(design, endpoint):
    kind, name = endpoint
    if kind == "port":
        raise BreakdownError(f"correlator logic reaches the block port {name}")
    unit = unit_of(name)
    if unit == "u_correlator":
        row = correlator_row(design, name)
        return row
    if unit in CORRELATOR_OUTPUTS:
        return CORRELATOR_OUTPUTS[unit]
    raise BreakdownError(f"correlator logic reaches {name} in {unit}")


def correlator_tables(design):
    rows = defaultdict(Tally)
    shared = defaultdict(Tally)
    attributed = 0
    for name, instance in design.instances.items():
        if unit_of(name) != "u_correlator":
            continue
        cell = design.cells[instance["master"]]
        row = correlator_row(design, name)
        if row is None:
            targets = {endpoint_row(design, endpoint) for endpoint in design.endpoints(name)}
            if not targets:
                raise BreakdownError(f"correlator cell {name} ({instance['master']}) reaches no register or port")
            if len(targets) == 1:
                row = targets.pop()
            else:
                row = "shared"
                shared[" + ".join(sorted(targets, key=CORRELATOR_ORDER.index))].add(cell)
        rows[row].add(cell)
        attributed += 1
    print(f"area_breakdown: {attributed} correlator cells attributed", file=sys.stderr)

    moved = Tally()
    moved_units = set()
    for name, instance in design.instances.items():
        if unit_of(name) == "u_correlator" or not design.is_logic(name):
            continue
        sources = design.fan_in(name)
        if "u_correlator/ref_word" in sources and sources <= READBACK_SOURCES:
            moved.add(design.cells[instance["master"]])
            moved_units.add(unit_of(name))

    segments = Tally()
    for k in range(10):
        segments.merge(rows[f"segment {k}"])
    total = Tally()
    for row in CORRELATOR_ORDER:
        total.merge(rows[row])
    summary = [("ten segments", segments)]
    for row in CORRELATOR_ORDER[10:]:
        summary.append((row, rows[row]))
    summary.append(("correlator", total))
    if moved.cells:
        summary.append((f"reference readback under {', '.join(sorted(moved_units))}", moved))
    text = [table("Correlator by sub-block", summary),
            table("Correlator segments", [(f"segment {k}", rows[f"segment {k}"]) for k in range(10)]
                  + [("ten segments", segments)]),
            table("Correlator logic shared between rows",
                  sorted(shared.items(), key=lambda item: -item[1].cells))]
    return "\n\n".join(text)


def register_tables(design, unit, limit):
    # Logic of one unit, each cell under the registers its cone reaches
    rows = defaultdict(Tally)
    shared = Tally()
    for name, instance in design.instances.items():
        if unit_of(name) != unit:
            continue
        cell = design.cells[instance["master"]]
        if cell.kind == "macro":
            continue
        if cell.kind != "logic":
            rows[design.register_name(name).replace(unit + "/", "", 1)].add(cell)
            continue
        targets = set()
        for kind, endpoint in design.endpoints(name):
            if kind == "port":
                targets.add(f"port {endpoint}")
            elif unit_of(endpoint) != unit:
                targets.add(f"to {unit_of(endpoint)}")
            else:
                targets.add(design.register_name(endpoint).replace(unit + "/", "", 1))
        if not targets:
            raise BreakdownError(f"cell {name} ({instance['master']}) reaches no register or port")
        if len(targets) == 1:
            rows[targets.pop()].add(cell)
        else:
            rows["shared: " + " + ".join(sorted(targets)[:3]) + (" ..." if len(targets) > 3 else "")].add(cell)
            shared.add(cell)
    ordered = sorted(rows.items(), key=lambda item: -item[1].cells)
    total = Tally()
    for _, tally in ordered:
        total.merge(tally)
    kept = ordered[:limit]
    rest = Tally()
    for _, tally in ordered[limit:]:
        rest.merge(tally)
    if len(ordered) > limit:
        kept.append((f"{len(ordered) - limit} further rows", rest))
    kept += [("shared in all", shared), (unit, total)]
    return table(f"{unit} by register, standard cells", kept)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--unit", action="append", default=[],
                        help="also break this instance down by register")
    parser.add_argument("--rows", type=int, default=25)
    args = parser.parse_args()

    try:
        cells = {}
        for path in args.liberty:
            print(f"area_breakdown: reading {path}", file=sys.stderr)
            read_liberty(path, cells)
        print(f"area_breakdown: reading {args.netlist}", file=sys.stderr)
        instances, _, outputs = read_netlist(args.netlist, cells)
        source_of = read_registers(args.registers)
        design = Design(instances, outputs, cells, source_of)
        print(f"area_breakdown: {len(instances)} instances, {len(source_of)} registers", file=sys.stderr)

        units, total, everything = unit_tables(design)
        print(units)
        print()
        print(correlator_tables(design))
        for unit in args.unit:
            print()
            print(register_tables(design, unit, args.rows))
    except (BreakdownError, OSError) as error:
        print(f"area_breakdown: FAIL {error}", file=sys.stderr)
        sys.exit(1)
    print(f"area_breakdown: {total.cells} standard cells, {everything.cells} with macros, "
          f"{everything.area:.1f} um2", file=sys.stderr)


if __name__ == "__main__":
    main()
