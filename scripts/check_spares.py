#!/usr/bin/env python3
# Spare cell check

import argparse
import os
import re
import sys
import time
import tomllib
from collections import Counter, defaultdict

import numpy

KINDS = {
    "dff": "sg13g2_sdfrbp_1",
    "nand2": "sg13g2_nand2_1",
    "nor2": "sg13g2_nor2_1",
    "inv": "sg13g2_inv_1",
    "aoi21": "sg13g2_a21oi_1",
    "oai21": "sg13g2_o21ai_1",
    "mux2": "sg13g2_mux2_1",
    "xor2": "sg13g2_xor2_1",
    "and2": "sg13g2_and2_1",
    "or2": "sg13g2_or2_1",
    "buf4": "sg13g2_buf_4",
    "delay": "sg13g2_dlygate4sd3_1",
    "diode": "sg13g2_antennanp",
}
TIE_MASTER = "sg13g2_tielo"
OPPOSITE_TIE = {"sg13g2_tiehi": "sg13g2_tielo", "sg13g2_tielo": "sg13g2_tiehi"}
# The flow shares a tie between at most this many pins (tree_fanout)
TIE_FANOUT = 8

SPARE_NAME = re.compile(r"^spare_(g\d+_\d+|f\d+|ctrl\d+)_(" + "|".join(list(KINDS) + ["tie"]) + r")_(\d+)$")
REVISION_NAME = re.compile(r"^u_ctrl\.g_revision\[(\d+)\]\.u_bit\.\S+$")
ALTERNATE_NAME = re.compile(r"^revision_alt_(\d+)$")
CLOCK_PORT = "clk_core"
ENABLE_PORT = "test_scan_en"
RESET_REFERENCE = "u_ctrl.irq_core"
SCAN_IN_PORT = re.compile(r"^test_scan_in\[\d+\]$")
SCAN_OUT_GATE = re.compile(r"^scan_out_gate_\d+$")

BUFFER = re.compile(r"^sg13g2_buf_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
DELAY = re.compile(r"^sg13g2_dlygate\w+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")
REGISTER = re.compile(r"^sg13g2_s?df\w+$")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
PHYSICAL_ONLY = re.compile(r"fill|decap|tap", re.I)

MOST_SHOWN = 20
CHUNK = 4096


class CheckError(Exception):
    pass


def progress(message):
    print(f"spare check: {message}", flush=True)


def unescape_def(name):
    return re.sub(r"\\(.)", r"\1", name)


def spare_name(name):
    return SPARE_NAME.match(name)


def is_spare(name):
    return bool(SPARE_NAME.match(name) or ALTERNATE_NAME.match(name))


# LEF macros

def read_lef(paths):
    masters = {}
    for path in paths:
        with open(path) as stream:
            macro = pin = None
            properties = False
            for number, line in enumerate(stream, 1):
                words = line.split("#", 1)[0].replace(";", " ").split()
                if not words:
                    continue
                key = words[0].upper()
                if properties:
                    properties = not (key == "END" and words[1:2] == ["PROPERTYDEFINITIONS"])
                    continue
                if macro is None:
                    if key == "PROPERTYDEFINITIONS":
                        properties = True
                    elif key == "MACRO":
                        macro = {"name": words[1], "class": "", "size": None, "pins": {}}
                    continue
                if pin is not None:
                    if key == "DIRECTION":
                        pin["direction"] = words[1].upper()
                    elif key == "USE":
                        pin["use"] = words[1].upper()
                    elif key == "END" and words[1:2] == [pin["name"]]:
                        macro["pins"][pin["name"]] = pin
                        pin = None
                elif key == "PIN":
                    pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL"}
                elif key == "CLASS":
                    macro["class"] = " ".join(words[1:]).upper()
                elif key == "SIZE":
                    try:
                        macro["size"] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise CheckError(f"{path}:{number}: cannot read SIZE of {macro['name']}") from None
                elif key == "END" and words[1:2] == [macro["name"]]:
                    if macro["size"] is None:
                        raise CheckError(f"{path}: macro {macro['name']} has no SIZE")
                    masters[macro["name"]] = macro
                    macro = None
            if macro is not None:
                raise CheckError(f"{path}: macro {macro['name']} has no END")
    if not masters:
        raise CheckError("no MACRO in the LEF files")
    return masters


# DEF components and nets

COMPONENT = re.compile(r"^ *- (\S+) (\S+)([^;]*);", re.M)
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
NET = re.compile(r"^ *- (\S+)([^+;]*)[^;]*;", re.M)
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def section(text, path, name):
    start = re.search(rf"^{name} (\d+) ;", text, re.M)
    end = re.search(rf"^END {name}\b", text, re.M)
    if not start or not end or end.start() < start.end():
        raise CheckError(f"{path}: no {name} section")
    return int(start.group(1)), start.end(), end.start()


def read_def(path):
    progress(f"reading {path}")
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as problem:
        raise CheckError(f"cannot read {path}: {problem}") from None
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS line")
    dbu = int(units.group(1))

    count, start, end = section(text, path, "COMPONENTS")
    components = {}
    for match in COMPONENT.finditer(text, start, end):
        name = unescape_def(match.group(1))
        place = PLACEMENT.search(match.group(3))
        if not place:
            line = text.count("\n", 0, match.start()) + 1
            raise CheckError(f"{path}:{line}: {name} has no placement")
        components[name] = {
            "master": match.group(2),
            "status": place.group(1),
            "x": int(place.group(2)) / dbu,
            "y": int(place.group(3)) / dbu,
            "orient": place.group(4),
        }
    if len(components) != count:
        raise CheckError(f"{path}: read {len(components)} of the {count} components")

    count, start, end = section(text, path, "NETS")
    nets = {}
    for match in NET.finditer(text, start, end):
        pins = CONNECTION.findall(match.group(2))
        rest = CONNECTION.sub("", match.group(2)).strip()
        if rest:
            line = text.count("\n", 0, match.start()) + 1
            raise CheckError(f"{path}:{line}: cannot read the connections of {match.group(1)} ({rest[:40]})")
        nets[unescape_def(match.group(1))] = [(unescape_def(instance), pin) for instance, pin in pins]
    if len(nets) != count:
        raise CheckError(f"{path}: read {len(nets)} of the {count} nets")
    progress(f"{len(components)} components and {len(nets)} nets in {os.path.basename(path)}")
    return {"path": path, "components": components, "nets": nets}


def def_pin_nets(layout, names):
    """Net of every pin of the named instances, from the DEF's NETS section."""
    result = defaultdict(dict)
    for net, pins in layout["nets"].items():
        for instance, pin in pins:
            if instance in names:
                result[instance][pin] = net
    return result


# Verilog netlist

STATEMENT = re.compile(r"(?:\\\S*\s|[^;\\])+;")
INSTANCE = re.compile(r"^(\w+)\s+(\\\S+\s|\w\S*)\s*\((.*)\)\s*;$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)")
PART = re.compile(r"\\\S+\s|[^,\s]+")
DECLARATION = re.compile(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+\s|\w+)\s*;$")


def verilog_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


class Netlist:
    def __init__(self, path, masters):
        progress(f"reading {path}")
        try:
            with open(path) as stream:
                text = stream.read()
        except OSError as problem:
            raise CheckError(f"cannot read {path}: {problem}") from None
        modules = re.findall(r"^\s*module\s", text, re.M)
        if len(modules) != 1:
            raise CheckError(f"{path}: {len(modules)} modules, the check reads a flat netlist")
        body_start = text.index(";", text.index("module")) + 1
        body_end = text.rfind("endmodule")
        if body_end < body_start:
            raise CheckError(f"{path}: no endmodule")

        self.path = path
        self.masters = masters
        self.master = {}
        self.pins = {}
        self.ports = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        position = body_start
        for match in STATEMENT.finditer(text, body_start, body_end):
            try:
                if text[position:match.start()].strip():
                    raise CheckError("cannot read a statement")
                self.add(match.group(0).strip())
            except CheckError as problem:
                line = text.count("\n", 0, match.end() - len(match.group(0).lstrip())) + 1
                raise CheckError(f"{path}:{line}: {problem}") from None
            position = match.end()
        if text[position:body_end].strip():
            raise CheckError(f"{path}: text after the last statement")
        if not self.master:
            raise CheckError(f"{path}: no cell instances")
        progress(f"{len(self.master)} instances, {len(self.ports)} port bits and "
                 f"{len(set(self.drivers) | set(self.loads))} nets in {os.path.basename(path)}")

    def add(self, statement):
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout"):
            match = DECLARATION.match(statement)
            if not match:
                raise CheckError(f"cannot read the port declaration")
            name = verilog_name(match.group(4))
            if match.group(2) is None:
                bits = [name]
            else:
                first, last = int(match.group(2)), int(match.group(3))
                step = 1 if last >= first else -1
                bits = [f"{name}[{index}]" for index in range(first, last + step, step)]
            for bit in bits:
                self.ports[bit] = word
                if word == "input":
                    self.drivers[bit].append((None, bit))
                else:
                    self.loads[bit].append((None, bit))
            return
        if word in ("wire", "supply0", "supply1", "tri"):
            return
        if word == "assign":
            raise CheckError(f"the check does not follow assign statements")
        match = INSTANCE.match(statement)
        if not match:
            raise CheckError(f"cannot read the statement '{statement[:60]}'")
        master, name = match.group(1), verilog_name(match.group(2))
        if master not in self.masters:
            raise CheckError(f"no LEF macro {master} for {name}")
        connections = {}
        for pin, net in self.bits(match.group(3)):
            if pin not in self.masters[master]["pins"]:
                raise CheckError(f"{master} has no pin {pin} ({name})")
            if not net or re.match(r"^\d+'[bh][01]$", net):
                continue
            connections[pin] = net
            if self.masters[master]["pins"][pin]["direction"] == "OUTPUT":
                self.drivers[net].append((name, pin))
            else:
                self.loads[net].append((name, pin))
        if PIN.sub("", match.group(3)).replace(",", "").strip():
            raise CheckError(f"cannot read the pins of {name}")
        if name in self.master:
            raise CheckError(f"{name} is declared twice")
        self.master[name] = master
        self.pins[name] = connections

    @staticmethod
    def bits(text):
        """Pin and net pairs of an instance, with a bus pin's concatenation
        split into its bits, most significant first."""
        for pin, net in PIN.findall(text):
            if not net.startswith("{"):
                yield pin, verilog_name(net)
                continue
            parts = PART.findall(net[1:-1])
            if any(":" in part for part in parts):
                raise CheckError(f"cannot read the part select in {pin}")
            for index, part in enumerate(parts):
                yield f"{pin}[{len(parts) - 1 - index}]", verilog_name(part)

    def describe(self, driver):
        instance, pin = driver
        if instance is None:
            return f"port {pin}"
        return f"{instance} ({self.master[instance]})"

    def trace_back(self, net, passes):
        """Follow a net back through the cells that passes() accepts. Return the
        net reached, its driver (or None) and the cells passed."""
        passed = []
        seen = set()
        while net not in seen:
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return net, None, passed
            instance, pin = drivers[0]
            if instance is None or not passes(self.master[instance]):
                return net, drivers[0], passed
            passed.append(instance)
            net = self.pins[instance].get("A")
            if net is None:
                return None, drivers[0], passed
        return net, None, passed

    def trace_forward(self, net, passes):
        """Loads reached from a net through the cells that passes() accepts."""
        reached = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                if instance is not None and pin == "A" and passes(self.master[instance]):
                    outputs = [other for name, other in self.pins[instance].items()
                               if self.masters[self.master[instance]]["pins"][name]["direction"] == "OUTPUT"]
                    pending.extend(outputs)
                else:
                    reached.append((instance, pin))
        return reached


# Placement functions

def centre(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"] + width / 2, component["y"] + height / 2


def spares_of_final(layout):
    """Spare cells, cluster ties, revision ties and alternates of a DEF."""
    tracked = {}
    for name, component in layout["components"].items():
        if spare_name(name):
            tracked[name] = spare_name(name).group(1)
        elif ALTERNATE_NAME.match(name):
            tracked[name] = "revision"
        elif REVISION_NAME.match(name) and TIE.match(component["master"]):
            tracked[name] = "revision"
    return tracked


class Report:
    def __init__(self):
        self.failed = []

    def rule(self, name, breaches):
        if breaches:
            print(f"{name}: FAIL, {len(breaches)} breach{'es' if len(breaches) > 1 else ''}")
            for line in breaches[:MOST_SHOWN]:
                print(f"  {line}")
            if len(breaches) > MOST_SHOWN:
                print(f"  ({len(breaches) - MOST_SHOWN} more)")
            self.failed.append(name)
        else:
            print(f"{name}: PASS")
        sys.stdout.flush()


# Rules

def count_table(final, tracked):
    clusters = defaultdict(Counter)
    for name in tracked:
        match = spare_name(name)
        if match:
            clusters[match.group(1)][match.group(2)] += 1
    if not clusters:
        raise CheckError(f"no spare cells in {final['path']}")
    columns = list(KINDS) + ["tie"]
    widths = [max(5, len(column)) for column in columns]
    print("cluster  " + " ".join(f"{column:>{width}}" for column, width in zip(columns, widths)) + "  cells")
    total = Counter()
    for cluster in sorted(clusters, key=lambda name: (name.startswith("ctrl"), name)):
        counts = clusters[cluster]
        total.update(counts)
        print(f"{cluster:<8} " + " ".join(f"{counts[column]:>{width}}" for column, width in zip(columns, widths))
              + f"  {sum(counts.values()):>5}")
    print(f"{'total':<8} " + " ".join(f"{total[column]:>{width}}" for column, width in zip(columns, widths))
          + f"  {sum(total.values()):>5}")
    grid = sum(1 for cluster in clusters if cluster.startswith("g"))
    added = sum(1 for cluster in clusters if cluster.startswith("f"))
    print(f"clusters: {len(clusters)} ({grid} on the grid, {added} added where the grid leaves rows out of reach, "
          f"{len(clusters) - grid - added} in u_ctrl)")
    return clusters


def inventory(final, netlist, tracked):
    breaches = []
    for name in sorted(tracked):
        master = final["components"][name]["master"]
        match = spare_name(name)
        if match:
            wanted = TIE_MASTER if match.group(2) == "tie" else KINDS[match.group(2)]
            if master != wanted:
                breaches.append(f"{name} is {master}, not {wanted}")
        if name not in netlist.master:
            breaches.append(f"{name} is in the final DEF but not in the netlist")
        elif netlist.master[name] != master:
            breaches.append(f"{name} is {netlist.master[name]} in the netlist and {master} in the DEF")
    for name in sorted(netlist.master):
        if name not in tracked and (is_spare(name) or name.startswith("spare_")):
            breaches.append(f"{name} is in the netlist but not among the spare cells of the final DEF")
    for name in sorted(final["components"]):
        if name.startswith("spare_") and not spare_name(name):
            breaches.append(f"{name} does not follow the spare names spare_<cluster>_<kind>_<index>")
    return breaches


def standard_cells(final, masters):
    names = []
    points = []
    for name, component in final["components"].items():
        macro = masters.get(component["master"])
        if macro is None:
            raise CheckError(f"no LEF macro {component['master']} for {name}")
        kind = macro["class"]
        if not kind.startswith("CORE") or "SPACER" in kind or "WELLTAP" in kind or "ENDCAP" in kind:
            continue
        if PHYSICAL_ONLY.search(component["master"]) or is_spare(name):
            continue
        names.append(name)
        points.append(centre(component, masters))
    if not names:
        raise CheckError(f"no standard cells in {final['path']}")
    return names, numpy.array(points)


def nearest(points, targets):
    """Distance from every point to its nearest target (Manhattan)."""
    result = numpy.empty(len(points))
    for start in range(0, len(points), CHUNK):
        block = points[start:start + CHUNK]
        distance = (numpy.abs(block[:, None, 0] - targets[None, :, 0])
                    + numpy.abs(block[:, None, 1] - targets[None, :, 1]))
        result[start:start + CHUNK] = distance.min(axis=1)
    return result


def distances(final, masters, tracked, reach):
    names, points = standard_cells(final, masters)
    progress(f"distance from {len(names)} standard cells to the nearest spare of each kind")
    breaches = []
    print(f"{'kind':<6} {'cell':<21} {'spares':>6} {'worst um':>9} {'beyond':>7}  worst cell and its place (um)")
    for kind, master in KINDS.items():
        spots = [centre(final["components"][name], masters) for name in tracked
                 if spare_name(name) and spare_name(name).group(2) == kind]
        if not spots:
            breaches.append(f"no spare {kind} ({master}) in the layout")
            continue
        distance = nearest(points, numpy.array(spots))
        worst = int(distance.argmax())
        x, y = points[worst]
        beyond = int((distance > reach).sum())
        print(f"{kind:<6} {master:<21} {len(spots):>6} {distance[worst]:>9.1f} {beyond:>7}  "
              f"{names[worst]} at {x:.1f} {y:.1f}")
        if beyond:
            breaches.append(f"{names[worst]} at {x:.1f} {y:.1f} um is {distance[worst]:.1f} um from the "
                            f"nearest spare {kind}, and {beyond} cells are over {reach:g} um")
    return breaches


def anchors(final, masters, tracked, plan):
    breaches = []
    spots = defaultdict(list)
    for name in tracked:
        match = spare_name(name)
        if match and match.group(2) != "tie":
            spots[final["components"][name]["master"]].append(centre(final["components"][name], masters))
    print(f"{'anchor':<22} {'registers':>9} {'within um':>9}  set by")
    for anchor in plan["anchors"]:
        registers = sorted(name for name, component in final["components"].items()
                           if name.startswith(anchor) and REGISTER.match(component["master"]))
        if not registers:
            breaches.append(f"no register starts with the anchor {anchor}")
            continue
        worst = (-1.0, None, None)
        for register in registers:
            x, y = centre(final["components"][register], masters)
            for master, need in plan["need"].items():
                found = numpy.array(spots.get(master, []))
                if len(found) < 2 * need:
                    breaches.append(f"{anchor}: {len(found)} spare {master} in the layout, "
                                    f"fewer than twice the need of {need}")
                    continue
                distance = numpy.sort(numpy.abs(found[:, 0] - x) + numpy.abs(found[:, 1] - y))[2 * need - 1]
                if distance > worst[0]:
                    worst = (distance, register, master)
        distance, register, master = worst
        if register is None:
            continue
        print(f"{anchor:<22} {len(registers):>9} {distance:>9.1f}  {register}, {master}")
        if distance > plan["reach_um"]:
            breaches.append(f"{anchor}: twice the need of {master} lies within {distance:.1f} um of {register}, "
                            f"more than {plan['reach_um']:g} um")
    return breaches


def cluster_tie(netlist, net, cluster):
    """Why a net is not a tie net of the cluster, or None."""
    drivers = netlist.drivers.get(net, [])
    if len(drivers) != 1:
        return f"on {net}, with {len(drivers)} drivers"
    instance, pin = drivers[0]
    match = spare_name(instance) if instance else None
    if not match or match.group(1) != cluster or match.group(2) != "tie":
        return f"on {net}, driven by {netlist.describe(drivers[0])}, not by a tie of {cluster}"
    return None


def connections(netlist, tracked):
    breaches = []
    clock = lambda master: BUFFER.match(master) or INVERTER.match(master)
    buffer = lambda master: BUFFER.match(master)
    repeater = lambda master: BUFFER.match(master) or DELAY.match(master)

    # Core reset root from the reference register
    references = sorted(name for name in netlist.master
                        if name.startswith(RESET_REFERENCE) and "RESET_B" in netlist.pins[name])
    if not references:
        raise CheckError(f"no register {RESET_REFERENCE}* with a RESET_B pin in the netlist")
    roots = {netlist.trace_back(netlist.pins[name]["RESET_B"], buffer)[0] for name in references}
    if len(roots) != 1 or None in roots:
        raise CheckError(f"the {RESET_REFERENCE}* registers reach {len(roots)} reset roots")
    reset_root = roots.pop()
    progress(f"core reset root {reset_root}, from {references[0]}")

    checked = Counter()
    for name in sorted(tracked):
        match = spare_name(name)
        if not match or name not in netlist.master:
            continue
        cluster, kind = match.group(1), match.group(2)
        checked["flops" if kind == "dff" else "ties" if kind == "tie" else "gates and diodes"] += 1
        master = netlist.master[name]
        pins = netlist.pins[name]
        for pin, lef_pin in netlist.masters[master]["pins"].items():
            if lef_pin["use"] in ("POWER", "GROUND"):
                continue
            net = pins.get(pin)
            output = lef_pin["direction"] == "OUTPUT"
            if kind == "tie":
                continue
            if kind == "diode":
                if net is not None:
                    breaches.append(f"{name} {pin} is on {net}, not open")
                continue
            if kind != "dff":
                if output and net is not None:
                    breaches.append(f"{name} {pin} is on {net}, not open")
                elif not output and net is None:
                    breaches.append(f"{name} {pin} is open, not tied")
                elif not output and (why := cluster_tie(netlist, net, cluster)):
                    breaches.append(f"{name} {pin} is {why}")
                continue

            # Spare flop pins
            if net is None:
                if pin != "Q_N":
                    breaches.append(f"{name} {pin} is open")
                continue
            if pin == "Q_N":
                breaches.append(f"{name} Q_N is on {net}, not open")
            elif pin == "D":
                if why := cluster_tie(netlist, net, cluster):
                    breaches.append(f"{name} D is {why}")
            elif pin == "CLK":
                root, driver, passed = netlist.trace_back(net, clock)
                gates = [cell for cell in passed if CLOCK_GATE.match(netlist.master[cell])]
                if driver and driver[0] and CLOCK_GATE.match(netlist.master[driver[0]]):
                    gates.append(driver[0])
                if driver != (None, CLOCK_PORT):
                    reached = netlist.describe(driver) if driver else f"{root}, with no single driver"
                    breaches.append(f"{name} CLK on {net} reaches {reached}, not the port {CLOCK_PORT}"
                                    + (f", through the clock gate {gates[0]}" if gates else ""))
            elif pin == "SCE":
                root, driver, _ = netlist.trace_back(net, buffer)
                if driver != (None, ENABLE_PORT):
                    reached = netlist.describe(driver) if driver else f"{root}, with no single driver"
                    breaches.append(f"{name} SCE on {net} reaches {reached}, not the port {ENABLE_PORT}")
            elif pin == "RESET_B":
                root, driver, _ = netlist.trace_back(net, buffer)
                if root != reset_root:
                    reached = f"driven by {netlist.describe(driver)}" if driver else "with no single driver"
                    breaches.append(f"{name} RESET_B on {net} reaches {root}, {reached}, "
                                    f"not the core reset {reset_root}")
            elif pin == "SCD":
                root, driver, _ = netlist.trace_back(net, repeater)
                scan_q = (driver and driver[0] and SCAN_FLOP.match(netlist.master[driver[0]]) and driver[1] == "Q")
                scan_in = driver and driver[0] is None and SCAN_IN_PORT.match(driver[1])
                if not (scan_q or scan_in):
                    reached = netlist.describe(driver) if driver else f"{root}, with no single driver"
                    breaches.append(f"{name} SCD on {net} comes from {reached}, "
                                    "not from a scan flop's Q or test_scan_in")
            elif pin == "Q":
                loads = netlist.trace_forward(net, repeater)
                if not any(pin == "SCD" or (instance and SCAN_OUT_GATE.match(instance))
                           for instance, pin in loads if instance):
                    breaches.append(f"{name} Q on {net} reaches no SCD pin and no scan output gate")
            elif not output:
                breaches.append(f"{name} {pin} is on {net}, which the check does not expect")

    # Cluster ties: only their own cluster's pins, at most TIE_FANOUT
    for name in sorted(tracked):
        match = spare_name(name)
        if not match or match.group(2) != "tie" or name not in netlist.master:
            continue
        outputs = [net for pin, net in netlist.pins[name].items()
                   if netlist.masters[netlist.master[name]]["pins"][pin]["direction"] == "OUTPUT"]
        for net in outputs:
            if len(netlist.drivers[net]) != 1:
                breaches.append(f"{name} shares {net} with {len(netlist.drivers[net]) - 1} other drivers")
            loads = netlist.loads.get(net, [])
            strangers = [f"{instance} {pin}" for instance, pin in loads
                         if not instance or not spare_name(instance) or spare_name(instance).group(1) != match.group(1)]
            if strangers:
                breaches.append(f"{name} drives {', '.join(strangers[:3])} on {net}, outside cluster {match.group(1)}")
            if len(loads) > TIE_FANOUT:
                breaches.append(f"{name} drives {len(loads)} pins on {net}, more than {TIE_FANOUT}")
    progress("pins of " + ", ".join(f"{count} spare {what}" for what, count in sorted(checked.items())))
    return breaches


def agreement(final, netlist, tracked):
    breaches = []
    def_pins = def_pin_nets(final, set(tracked))
    for name in sorted(tracked):
        if name not in netlist.master:
            continue
        verilog = netlist.pins[name]
        layout = def_pins.get(name, {})
        for pin in sorted(set(verilog) | set(layout)):
            if verilog.get(pin) != layout.get(pin):
                breaches.append(f"{name} {pin} is on {verilog.get(pin) or 'nothing'} in the netlist "
                                f"and on {layout.get(pin) or 'nothing'} in the DEF")
    return breaches


def revision(place, final, netlist, masters):
    breaches = []
    ties = defaultdict(list)
    alternates = {}
    for name, master in netlist.master.items():
        if (match := REVISION_NAME.match(name)) and TIE.match(master):
            ties[int(match.group(1))].append(name)
        elif match := ALTERNATE_NAME.match(name):
            alternates[int(match.group(1))] = name
    bits = sorted(set(ties) | set(alternates))
    if not bits:
        raise CheckError("no revision ties in the netlist")
    progress(f"revision bits {', '.join(map(str, bits))}")
    place_pins = def_pin_nets(place, {name for names in ties.values() for name in names})

    for bit in bits:
        if len(ties[bit]) != 1:
            breaches.append(f"revision bit {bit}: {len(ties[bit])} revision ties")
            continue
        tie = ties[bit][0]
        master = netlist.master[tie]
        output = "L_HI" if master == "sg13g2_tiehi" else "L_LO"
        net = netlist.pins[tie].get(output)
        if net is None:
            breaches.append(f"revision bit {bit}: {tie} {output} is open")
            continue

        # Driver and loads of the bit net
        drivers = netlist.drivers[net]
        if drivers != [(tie, output)]:
            breaches.append(f"revision bit {bit}: {net} is driven by {len(drivers)} cells "
                            f"({', '.join(netlist.describe(driver) for driver in drivers)})")
        loads = netlist.loads.get(net, [])
        if not loads:
            breaches.append(f"revision bit {bit}: {tie} drives no load on {net}")
        for instance, pin in loads:
            if instance is None or is_spare(instance) or TIE.match(netlist.master[instance]):
                breaches.append(f"revision bit {bit}: {net} also drives "
                                f"{netlist.describe((instance, pin))} {pin if instance else ''}".rstrip())

        # Same loads as after placement
        place_net = place_pins.get(tie, {}).get(output)
        if place_net is None:
            breaches.append(f"revision bit {bit}: {tie} {output} is open in the placed DEF")
        else:
            before = {(instance, pin) for instance, pin in place["nets"][place_net] if instance != tie}
            after = set(loads)
            for instance, pin in sorted(before - after, key=str):
                moved = netlist.pins.get(instance, {}).get(pin)
                if moved is None:
                    breaches.append(f"revision bit {bit}: {instance} {pin} is no longer on {net}")
                    continue
                sources = netlist.drivers.get(moved, [])
                source = ", ".join(netlist.describe(driver) for driver in sources) or "nothing"
                others = len(netlist.loads.get(moved, [])) - 1
                breaches.append(f"revision bit {bit}: {instance} {pin} is on {moved}, driven by {source} "
                                f"with {others} other loads, not on {net}")
            for instance, pin in sorted(after - before, key=str):
                breaches.append(f"revision bit {bit}: {net} drives {instance} {pin}, which it did not after placement")

        # The alternate tie beside it
        alternate = alternates.get(bit)
        if alternate is None:
            breaches.append(f"revision bit {bit}: no revision_alt_{bit}")
            continue
        if netlist.master[alternate] != OPPOSITE_TIE.get(master):
            breaches.append(f"revision bit {bit}: {alternate} is {netlist.master[alternate]}, "
                            f"the same kind as {tie} ({master})")
        for pin, other in netlist.pins[alternate].items():
            breaches.append(f"revision bit {bit}: {alternate} {pin} is on {other}, not open")
        first = final["components"].get(tie)
        second = final["components"].get(alternate)
        if first is None or second is None:
            breaches.append(f"revision bit {bit}: {tie if first is None else alternate} is not in the final DEF")
            continue
        (x1, y1), (x2, y2) = centre(first, masters), centre(second, masters)
        width = max(masters[first["master"]]["size"][0], masters[second["master"]]["size"][0])
        if first["y"] != second["y"] or first["orient"] != second["orient"] or abs(x1 - x2) > width + 1e-6:
            breaches.append(f"revision bit {bit}: {alternate} at {second['x']:.2f} {second['y']:.2f} um does not abut "
                            f"{tie} at {first['x']:.2f} {first['y']:.2f} um")
    return breaches


def placement(place, final, tracked):
    breaches = []
    before = spares_of_final(place)
    missing = defaultdict(list)
    for name, group in before.items():
        if name not in final["components"]:
            missing[("final", group)].append(name)
    for name, group in tracked.items():
        if name not in place["components"]:
            missing[("placed", group)].append(name)
    for (where, group), names in sorted(missing.items()):
        names.sort()
        where = "the final DEF" if where == "final" else "the placed DEF"
        label = "revision ties" if group == "revision" else f"cluster {group}"
        breaches.append(f"{label}: {len(names)} cells missing from {where} ({', '.join(names[:3])}"
                        + (", ..." if len(names) > 3 else "") + ")")
    for name in sorted(tracked):
        after = final["components"][name]
        if after["status"] != "FIXED":
            breaches.append(f"{name} is {after['status']} in the final DEF, not FIXED")
        old = place["components"].get(name)
        if old is None:
            continue
        for field in ("master", "x", "y", "orient"):
            if old[field] != after[field]:
                breaches.append(f"{name} moved: {old['master']} at {old['x']:.2f} {old['y']:.2f} {old['orient']} "
                                f"after placement, {after['master']} at {after['x']:.2f} {after['y']:.2f} "
                                f"{after['orient']} in the final DEF")
                break
    return breaches


def read_plan(path):
    try:
        with open(path, "rb") as stream:
            plan = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as problem:
        raise CheckError(f"cannot read {path}: {problem}") from None
    try:
        plan["reach_um"] = float(plan["reach_um"])
        anchors_ = [str(anchor) for anchor in plan["anchors"]]
        need = {str(master): int(count) for master, count in plan["need"].items()}
    except (KeyError, TypeError, ValueError, AttributeError) as problem:
        raise CheckError(f"{path}: needs reach_um, anchors and a [need] table ({problem})") from None
    if plan["reach_um"] <= 0 or not anchors_ or not need or min(need.values()) < 1:
        raise CheckError(f"{path}: reach_um, anchors and need must be given and positive")
    unknown = sorted(set(need) - set(KINDS.values()))
    if unknown:
        raise CheckError(f"{path}: no spare kind uses {', '.join(unknown)}")
    return {"reach_um": plan["reach_um"], "anchors": anchors_, "need": need}


def run_check(arguments):
    plan = read_plan(arguments.plan)
    progress(f"plan {arguments.plan}: reach {plan['reach_um']:g} um, anchors {', '.join(plan['anchors'])}")
    progress(f"reading {len(arguments.lef)} LEF files")
    masters = read_lef(arguments.lef)
    place = read_def(arguments.place_def)
    final = read_def(arguments.final_def)
    netlist = Netlist(arguments.final_netlist, masters)
    tracked = spares_of_final(final)
    report = Report()

    print()
    clusters = count_table(final, tracked)
    report.rule("inventory", inventory(final, netlist, tracked))

    print()
    progress("distances")
    report.rule("distances", distances(final, masters, tracked, plan["reach_um"]))

    print()
    progress("anchors")
    report.rule("anchors", anchors(final, masters, tracked, plan))

    print()
    progress("connections")
    report.rule("connections", connections(netlist, tracked))
    report.rule("netlist and DEF", agreement(final, netlist, tracked))

    print()
    progress("revision ties")
    report.rule("revision ties", revision(place, final, netlist, masters))

    print()
    progress("placement")
    report.rule("placement", placement(place, final, tracked))

    print()
    cells = sum(1 for name in tracked if spare_name(name))
    if report.failed:
        progress(f"FAIL: {', '.join(report.failed)}")
        return 1
    progress(f"PASS: {len(clusters)} clusters, {cells} spare cells and ties, "
             f"{len(tracked) - cells} revision cells")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells and revision ties of the final layout.")
    parser.add_argument("--place-def", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--final-netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--plan", required=True)
    arguments = parser.parse_args()
    started = time.time()
    try:
        status = run_check(arguments)
    except CheckError as problem:
        progress(f"FAIL: {problem}")
        return 2
    progress(f"{time.time() - started:.0f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
