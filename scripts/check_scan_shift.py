#!/usr/bin/env python3
"""Scan shift check."""

import argparse
import re
import sys

CHAINS = 8
START = re.compile(r"^scan_shift: start chains=(\d+) cycles=(\d+) ones=(\d+) period=([\d.]+)$")
CYCLE = re.compile(r"^scan_shift: cycle (\d+) in ([01xz]{%d}) out ([01xzXZ]{%d})$" % (CHAINS, CHAINS))
DONE = re.compile(r"^scan_shift: done cycles=(\d+)$")
HOLD = re.compile(r"^scan_shift: (stopped|capture) scan_en=([01xz]) test_mode=([01xz]) out ([01xzXZ]{%d})$" % CHAINS)
# scan enable of each step after the shift, with test_mode high and the clocks stopped
HOLD_STEPS = {"stopped": "1", "capture": "0"}


def read_chains(path):
    chains = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 7 or not fields[0].isdigit() or not fields[2].isdigit():
                raise ValueError(f"{path}:{number}: unreadable chain line: {line.rstrip()}")
            chains[int(fields[0])] = {"domain": fields[1], "length": int(fields[2]),
                                      "first": fields[5], "last": fields[6]}
    if sorted(chains) != list(range(CHAINS)):
        raise ValueError(f"{path}: expected chains 0 to {CHAINS - 1}, found {sorted(chains)}")
    return chains


def read_log(path):
    started = None
    ones = None
    finished = None
    inputs = []
    outputs = []
    exit_status = None
    held = {}
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line.startswith("simulator exit "):
                exit_status = line.split()[-1]
                continue
            if not line.startswith("scan_shift:"):
                continue
            if match := START.match(line):
                if started is not None:
                    raise ValueError(f"{path}:{number}: a second start line")
                started = int(match.group(2))
                ones = int(match.group(3))
                if int(match.group(1)) != CHAINS:
                    raise ValueError(f"{path}:{number}: bench drives {match.group(1)} chains")
            elif match := CYCLE.match(line):
                if started is None or finished is not None:
                    raise ValueError(f"{path}:{number}: cycle line outside the run")
                if int(match.group(1)) != len(inputs):
                    raise ValueError(f"{path}:{number}: cycle {match.group(1)} out of order")
                # The bench prints bit 7 first
                inputs.append(match.group(2)[::-1])
                outputs.append(match.group(3).lower()[::-1])
            elif match := DONE.match(line):
                finished = int(match.group(1))
            elif match := HOLD.match(line):
                step = match.group(1)
                if finished is None or step in held or (step == "capture" and "stopped" not in held):
                    raise ValueError(f"{path}:{number}: {step} line out of order")
                if match.group(2) != HOLD_STEPS[step] or match.group(3) != "1":
                    raise ValueError(f"{path}:{number}: {step} with scan_en={match.group(2)} "
                                     f"test_mode={match.group(3)}")
                held[step] = match.group(4).lower()[::-1]
            else:
                raise ValueError(f"{path}:{number}: unparsed bench line: {line}")
    if exit_status is None:
        raise ValueError(f"{path}: no simulator exit status")
    if exit_status != "0":
        raise ValueError(f"{path}: the simulator exited with {exit_status}")
    if started is None:
        raise ValueError(f"{path}: the bench never started")
    if finished is None:
        raise ValueError(f"{path}: the bench did not finish")
    if finished != started or len(inputs) != started:
        raise ValueError(f"{path}: {len(inputs)} cycles logged, {started} announced, {finished} finished")
    if len(held) != len(HOLD_STEPS):
        raise ValueError(f"{path}: no {' and '.join(step for step in HOLD_STEPS if step not in held)} line: "
                         "the bench must stop the clocks and lower scan enable after the last shift")
    return inputs, outputs, held, ones


def matches(sent, seen, lag):
    return all(seen[cycle] == sent[cycle - lag] for cycle in range(lag, len(seen)))


def main():
    parser = argparse.ArgumentParser(description="Judge a scan shift simulation log.")
    parser.add_argument("log", help="simulation log")
    parser.add_argument("chains", help="chain report of the stitched layout")
    parser.add_argument("--compared", type=int, default=64,
                        help="bits that must be compared after each chain has filled")
    arguments = parser.parse_args()

    try:
        chains = read_chains(arguments.chains)
        inputs, outputs, held, ones = read_log(arguments.log)
    except (OSError, ValueError) as problem:
        print(f"scan shift: FAIL: {problem}")
        return 1

    cycles = len(inputs)
    longest = max(chain["length"] for chain in chains.values())
    print(f"scan shift: {cycles} cycles logged, {CHAINS} chains, the last {ones} load ones, "
          f"longest chain {longest}")
    print(f"{'chain':>5} {'domain':<8} {'length':>6} {'seen':>6} {'compared':>8}  result")
    failures = 0
    for index in range(CHAINS):
        length = chains[index]["length"]
        sent = [bits[index] for bits in inputs]
        seen = [bits[index] for bits in outputs]
        compared = cycles - length
        seen_length = "-"
        if compared < arguments.compared:
            result = f"too few cycles: needs {length + arguments.compared}"
        elif any(bit not in "01" for bit in seen[length:]):
            first = next(cycle for cycle in range(length, cycles) if seen[cycle] not in "01")
            result = f"{seen[first]} at cycle {first}"
        elif matches(sent, seen, length):
            seen_length = str(length)
            result = "ok"
        else:
            lags = [lag for lag in range(cycles - arguments.compared + 1)
                    if all(bit in "01" for bit in seen[lag:]) and matches(sent, seen, lag)]
            if lags:
                seen_length = str(lags[0])
                result = "wrong length"
            else:
                result = "broken: the input never comes out"
        if result != "ok":
            failures += 1
        print(f"{index:>5} {chains[index]['domain']:<8} {length:>6} {seen_length:>6} "
              f"{max(compared, 0):>8}  {result}")

    # Each port must keep the chain's last bit, the one after the last
    # logged cycle, while scan enable falls
    lost = 0
    print(f"scan shift: clocks stopped after cycle {cycles - 1}, then scan enable lowered")
    print(f"{'chain':>5} {'last':>6} {'stopped':>8} {'capture':>8}  result")
    for index in range(CHAINS):
        length = chains[index]["length"]
        last = inputs[cycles - length][index] if cycles >= length else "-"
        stopped = held["stopped"][index]
        captured = held["capture"][index]
        if last == "-":
            result = "too few cycles"
        elif last != "1":
            result = "ends on 0: the ones fill is shorter than the chain"
        elif stopped != last:
            result = "wrong bit with the clocks stopped"
        elif captured != last:
            result = "lost when scan enable fell"
        else:
            result = "ok"
        if result != "ok":
            lost += 1
        print(f"{index:>5} {last:>6} {stopped:>8} {captured:>8}  {result}")

    # Every chain must end on a 1, or a gate on the scan enable hides on it
    if ones < longest:
        print(f"scan shift: FAIL: the ones fill of {ones} shifts is shorter than the longest chain ({longest})")
        return 1
    if failures or lost:
        parts = [f"{failures} of {CHAINS} chains"] if failures else []
        if lost:
            parts.append(f"{lost} of {CHAINS} ports lose their last bit")
        print(f"scan shift: FAIL: {', '.join(parts)}")
        return 1
    print(f"scan shift: PASS: all {CHAINS} chains shift at their stitched length and keep their last bit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
