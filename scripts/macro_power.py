#!/usr/bin/env python3
# SRAM macro power from access counts

import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

LIB_DIR = "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
STATE_PINS = ("A_MEN", "A_WEN", "A_REN")

# Every clock edge of a wrapper's macro sees one of these (A_MEN, A_WEN,
# A_REN) states, so the three duties and their sum fix the share of each.
STATES = {
    "write": (1, 1, 0),
    "read": (1, 0, 1),
    "idle, REN high": (0, 0, 1),
    "idle": (0, 0, 0),
}

TOKEN = re.compile(
    r'(?P<open>\w+)\s*\(\s*(?P<arg>[^)]*?)\s*\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<attr>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n]+?)\s*;?\s*\n'
    r'|(?P<call>\w+)\s*\((?P<args>[^)]*)\)\s*;?')


class Unreadable(Exception):
    pass


def fail(message):
    print(f"macro_power: FAIL {message}")
    sys.exit(1)


def expand(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f"{base}[{bit}]" for bit in range(high, low + step, step)]


def parse_when(text):
    literals = []
    for term in text.split("&"):
        term = term.strip().strip("()").strip()
        match = re.fullmatch(r"(!?)\s*(\w+)", term)
        if not match:
            fail(f"when condition '{text}' is not a product of pins")
        literals.append((match.group(2), match.group(1) != "!"))
    return literals


def read_liberty(path):
    """Return the scalar internal energies (when, rise pJ, fall pJ) of every pin, and the leakage."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S).replace("\\\n", "")
    energies = defaultdict(list)
    leakage_nw = None
    stack = []
    group = None
    for token in TOKEN.finditer(text):
        if token.group("open"):
            stack.append((token.group("open"), token.group("arg").strip('"')))
            if token.group("open") == "internal_power":
                group = {"when": [], "rise_power": None, "fall_power": None}
        elif token.group("close"):
            if not stack:
                fail(f"{path}: unbalanced braces")
            kind, _ = stack.pop()
            if kind == "internal_power":
                pins = [name for kind, name in stack if kind == "pin"]
                if not pins or group["rise_power"] is None or group["fall_power"] is None:
                    fail(f"{path}: internal_power group without a pin or energies")
                for pin in expand(pins[-1]):
                    energies[pin].append((group["when"], group["rise_power"], group["fall_power"]))
                group = None
        elif token.group("attr"):
            value = token.group("value").strip().strip('"')
            if token.group("attr") == "cell_leakage_power":
                leakage_nw = float(value)
            elif token.group("attr") == "when" and stack and stack[-1][0] == "internal_power":
                group["when"] = parse_when(value)
        elif token.group("call") == "values" and group is not None and stack[-1][0] in ("rise_power", "fall_power"):
            numbers = [float(item) for item in re.findall(r"-?[\d.]+(?:e-?\d+)?", token.group("args"))]
            if len(numbers) != 1:
                fail(f"{path}: internal energy table of {stack[-2][1]} is not scalar")
            group[stack[-1][0]] = numbers[0]
    if stack:
        fail(f"{path}: unbalanced braces")
    if "A_CLK" not in energies or leakage_nw is None:
        fail(f"{path}: no A_CLK internal power or no leakage")
    return energies, leakage_nw


def read_activity(path):
    """Return the transitions a second and the duty of every pin and net, by name."""
    # The table of pin activities is followed by the Tcl that applies it
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("foreach "):
                ended = True
                break
            match = pattern.fullmatch(line.strip())
            if not match:
                raise Unreadable(f"{path}:{number}: unparsed line")
            try:
                density, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed numbers") from None
            if not (math.isfinite(density) and math.isfinite(duty)):
                raise Unreadable(f"{path}:{number}: activity is not a finite number")
            activity[match.group(1).replace("\\", "")] = (density, duty)
    # A file cut short lacks the closing Tcl
    if not ended:
        raise Unreadable(f"{path}: no annotation loop after the table, so the file is incomplete")
    return activity


def read_window(report_path):
    """Return the start, end and length in ns of the window that the activity was counted over, and a description."""
    with open(report_path) as handle:
        report = json.load(handle)
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        raise Unreadable(f"{report_path}: the power check did not pass, so its activity is not the workload's")
    length = report.get("figures", {}).get("workload_ns")
    if not isinstance(length, (int, float)) or length <= 0:
        raise Unreadable(f"{report_path}: no workload_ns figure")
    for note in power.get("notes", []):
        match = re.fullmatch(r"activity is counted from (\S+) to (\S+) ns of the run's (\S+)", note)
        if match:
            start, end, run = (float(value) for value in match.groups())
            # The note rounds to six digits, workload_ns does not
            if abs((end - start) - length) > 1e-5 * run + 1.0:
                raise Unreadable(f"{report_path}: window {start:g} to {end:g} ns does not last workload_ns {length:g} ns")
            return start, start + length, length, f"{start:g} to {end:g} ns of the run's {run:g} ns"
    return 0.0, length, length, f"the whole run, 0 to {length:g} ns (no window set)"


def access_shares(men, wen, ren, instance):
    """Split the A_MEN, A_WEN and A_REN duties into the share of clock edges in each wrapper state."""
    shares = {"write": wen, "read": men - wen}
    shares["idle, REN high"] = ren - shares["read"]
    shares["idle"] = 1.0 - men - shares["idle, REN high"]
    if min(shares.values()) < -1e-5:
        raise Unreadable(f"{instance}: duties {men:.6f} {wen:.6f} {ren:.6f} fit none of the wrapper's states")
    return shares


def read_instances(path, cells):
    macros = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["instance", "cell", "internal_w"]:
            fail(f"{path}: unexpected header")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[1] in cells:
                macros[fields[0]] = (fields[1], float(fields[2]), float(fields[4]))
    return macros


def duty_of(literals, duties):
    duty = 1.0
    for pin, high in literals:
        duty *= duties[pin] if high else 1.0 - duties[pin]
    return duty


def main():
    parser = argparse.ArgumentParser(description="SRAM macro power from the sign-off's activity")
    parser.add_argument("activity", help="activity/activity.tcl of a power run")
    parser.add_argument("instances", help="power/instances.tsv of the same run")
    parser.add_argument("--report", help="report.json of the same run (default: beside the activity folder)")
    parser.add_argument("--corner", default="typ_1p20V_25C")
    parser.add_argument("--cells", nargs="+",
                        default=["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist"])
    arguments = parser.parse_args()

    # read the kit energies
    libraries = {}
    for cell in arguments.cells:
        path = os.path.join(os.environ.get("PDK_ROOT", ""), LIB_DIR, f"{cell}_{arguments.corner}.lib")
        if not os.path.isfile(path):
            fail(f"no Liberty {path}")
        libraries[cell] = read_liberty(path)
        print(f"macro_power: read {path}")
        for name, state in STATES.items():
            literals = [(pin, bool(level)) for pin, level in zip(STATE_PINS, state)]
            energy = [rise for when, rise, _ in libraries[cell][0]["A_CLK"] if sorted(when) == sorted(literals)]
            if len(energy) != 1:
                fail(f"{cell}: no single A_CLK energy for the {name} state")
            print(f"macro_power:   A_CLK {name}: {energy[0]:.4f} pJ")

    # read the activity and the window it covers
    report_path = arguments.report or os.path.join(os.path.dirname(os.path.abspath(arguments.activity)), "..", "report.json")
    try:
        activity = read_activity(arguments.activity)
        _, _, window_ns, window = read_window(report_path)
    except (OSError, ValueError, Unreadable) as problem:
        fail(problem)
    macros = read_instances(arguments.instances, libraries)
    print(f"macro_power: {len(activity)} pins of activity, {len(macros)} macro instances")
    print(f"macro_power: window {window}, {window_ns:.1f} ns from {os.path.normpath(report_path)}")
    if not macros:
        fail("no macro instance in the power table")

    # compare each instance's clock-pin power, from its states and as independent duties
    rows = []
    for instance, (cell, tool_internal_w, tool_leakage_w) in sorted(macros.items()):
        energies, leakage_nw = libraries[cell]
        duties = {}
        densities = {}
        for pin in energies:
            key = f"{instance}.{pin}"
            if key not in activity:
                fail(f"no activity for {key}")
            densities[pin], duties[pin] = activity[key]
        rate_hz = densities["A_CLK"] / 2.0
        # Enable duties are shares of the clock edges only while A_CLK runs throughout
        if abs(duties["A_CLK"] - 0.5) > 0.01:
            fail(f"{instance}: A_CLK is high {duties['A_CLK']:.3f} of the window, so it does not run throughout")

        try:
            shares = access_shares(*(duties[pin] for pin in STATE_PINS), instance)
        except Unreadable as problem:
            fail(problem)

        clock_states_w = 0.0
        for name, state in STATES.items():
            literals = sorted((pin, bool(level)) for pin, level in zip(STATE_PINS, state))
            rise = next(rise for when, rise, _ in energies["A_CLK"] if sorted(when) == literals)
            clock_states_w += rise * 1e-12 * rate_hz * max(shares[name], 0.0)

        # The sign-off's analysis takes the duty of a when condition as the
        # product of its pins' duties, as if the enables were independent.
        independent_w = {}
        for pin, groups in energies.items():
            independent_w[pin] = sum((rise + fall) / 2.0 * 1e-12 * densities[pin] * duty_of(when, duties)
                                     for when, rise, fall in groups)
        clock_independent_w = independent_w["A_CLK"]
        other_pins_w = sum(value for pin, value in independent_w.items() if pin != "A_CLK")

        rows.append({
            "instance": instance, "cell": cell, "rate_hz": rate_hz, "edges": rate_hz * window_ns * 1e-9,
            "writes": shares["write"], "reads": shares["read"],
            "clock_states_w": clock_states_w, "clock_independent_w": clock_independent_w,
            "other_pins_w": other_pins_w, "tool_internal_w": tool_internal_w,
            "tool_leakage_w": tool_leakage_w, "leakage_w": leakage_nw * 1e-9,
        })

    # Counts are shares of the A_CLK edges within the window, never of the whole run
    print()
    print(f"{'instance':40} {'writes/cyc':>10} {'reads/cyc':>10} {'writes':>7} {'reads':>7} {'A_CLK counted uW':>16} "
          f"{'A_CLK as STA uW':>15} {'other pins uW':>13} {'STA internal uW':>15} {'short uW':>9}")
    for row in rows:
        short = row["clock_states_w"] - row["clock_independent_w"]
        print(f"{row['instance']:40} {row['writes']:10.6f} {row['reads']:10.6f} "
              f"{row['writes'] * row['edges']:7.0f} {row['reads'] * row['edges']:7.0f} {row['clock_states_w'] * 1e6:16.2f} "
              f"{row['clock_independent_w'] * 1e6:15.2f} {row['other_pins_w'] * 1e6:13.2f} "
              f"{row['tool_internal_w'] * 1e6:15.2f} {short * 1e6:9.2f}")
        reproduced = row["clock_independent_w"] + row["other_pins_w"]
        if abs(reproduced - row["tool_internal_w"]) > 0.02 * max(row["tool_internal_w"], 1e-6):
            fail(f"{row['instance']}: the independent-duty sum {reproduced * 1e6:.2f} uW does not "
                 f"reproduce the analysis' {row['tool_internal_w'] * 1e6:.2f} uW")

    # sum by macro kind
    print()
    total_analysis = 0.0
    total_counted = 0.0
    for cell in arguments.cells:
        kind = [row for row in rows if row["cell"] == cell]
        if not kind:
            fail(f"no instance of {cell}")
        analysis = sum(row["tool_internal_w"] + row["tool_leakage_w"] for row in kind)
        counted = sum(row["clock_states_w"] + row["other_pins_w"] + row["leakage_w"] for row in kind)
        short_each_mw = (counted - analysis) / len(kind) * 1e3
        total_analysis += analysis
        total_counted += counted
        print(f"macro_power: {cell} x{len(kind)}: analysis {analysis * 1e3:.4f} mW, "
              f"counted {counted * 1e3:.4f} mW, short {short_each_mw:.4f} mW per instance")
    print(f"macro_power: all macros: analysis {total_analysis * 1e3:.4f} mW, counted {total_counted * 1e3:.4f} mW")
    print("macro_power: PASS")


if __name__ == "__main__":
    main()
