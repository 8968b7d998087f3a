#!/usr/bin/env python3
"""Run simulation cases and judge their logs."""

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

NAME = re.compile(r"^[A-Za-z0-9_]+$")
EXPECT = re.compile(r"^(pass|fail:[A-Za-z0-9_]+)$")
VERDICT = re.compile(r"\b(\w+): RESULT (PASS|FAIL) case=(\S+)(?: checks=(\d+) reason=(.*))?$")


def read_cases(path):
    cases = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = shlex.split(text)
            if len(fields) < 2 or not NAME.match(fields[0]) or not EXPECT.match(fields[1]):
                raise ValueError(f"{path}:{number}: expected NAME pass|fail:REASON +OPTIONS")
            if any(not option.startswith("+") for option in fields[2:]):
                raise ValueError(f"{path}:{number}: options must be plusargs")
            cases.append({"name": fields[0], "expect": fields[1], "options": fields[2:]})
    names = [case["name"] for case in cases]
    if not cases:
        raise ValueError(f"{path}: no cases")
    if len(set(names)) != len(names):
        raise ValueError(f"{path}: a case name is used twice")
    return cases


def judge(case, log, status):
    """Return None when the case behaved as expected, else the reason."""
    if status is None:
        return "timed out"
    verdicts = []
    with open(log, errors="replace") as stream:
        for line in stream:
            if match := VERDICT.search(line.rstrip("\n")):
                verdicts.append(match)
    if len(verdicts) != 1:
        return f"{len(verdicts)} verdict lines, exit {status}"
    verdict = verdicts[0]
    if verdict.group(3) != case["name"]:
        return f"verdict names case {verdict.group(3)}"
    if case["expect"] == "pass":
        if verdict.group(2) != "PASS":
            return f"FAIL: {verdict.group(5)}"
        if status != 0:
            return f"PASS line but exit {status}"
        return None
    wanted = case["expect"].split(":", 1)[1]
    if verdict.group(2) != "FAIL":
        return f"expected a failure ({wanted}) but the bench passed"
    if status == 0:
        return "FAIL line but exit 0"
    if not verdict.group(5).startswith(wanted):
        return f"failed for another reason: {verdict.group(5)}"
    return None


def run(case, command, out_dir, timeout):
    log = out_dir / f"{case['name']}.log"
    arguments = command + [f"+case={case['name']}"] + case["options"]
    started = time.monotonic()
    with open(log, "w") as stream:
        stream.write("# " + shlex.join(arguments) + "\n")
        stream.flush()
        try:
            process = subprocess.Popen(arguments, stdout=stream, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            stream.write(f"# could not start: {error}\n")
            process = None
            status = -1
        if process is not None:
            try:
                status = process.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                # End the whole group, since the simulator may have started children
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                status = None
    reason = judge(case, log, status)
    seconds = time.monotonic() - started
    outcome = "ok" if reason is None else "BAD"
    expect = case["expect"]
    print(f"run_cases: {outcome:3} {case['name']:28} expect {expect:24} {seconds:6.1f} s"
          + ("" if reason is None else f"  {reason} (see {log})"), flush=True)
    return reason


def main():
    parser = argparse.ArgumentParser(
        description="Run each case of CASES with COMMAND and its plusargs, and judge the logs.")
    parser.add_argument("cases", help="case table: NAME pass|fail:REASON +OPTIONS per line")
    parser.add_argument("--out", required=True, help="folder for the logs")
    parser.add_argument("--jobs", type=int, default=4, help="cases run at once (at most 4)")
    parser.add_argument("--timeout", type=float, default=600, help="seconds a case may take")
    parser.add_argument("--only", nargs="*", help="run only these cases")
    parser.epilog = "The simulator command line follows --, without the case plusargs."
    words = sys.argv[1:]
    if "--" not in words or words.index("--") == len(words) - 1:
        parser.error("no simulator command after --")
    split = words.index("--")
    arguments = parser.parse_args(words[:split])
    command = words[split + 1:]
    try:
        cases = read_cases(arguments.cases)
    except (OSError, ValueError) as error:
        print(f"run_cases: {error}", file=sys.stderr)
        return 1
    if arguments.only:
        unknown = set(arguments.only) - {case["name"] for case in cases}
        if unknown:
            print(f"run_cases: no such case: {' '.join(sorted(unknown))}", file=sys.stderr)
            return 1
        cases = [case for case in cases if case["name"] in arguments.only]

    out_dir = Path(arguments.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    jobs = max(1, min(arguments.jobs, 4))
    print(f"run_cases: {len(cases)} cases from {arguments.cases}, {jobs} at a time", flush=True)
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        reasons = list(pool.map(lambda case: run(case, command, out_dir, arguments.timeout), cases))

    bad = [case["name"] for case, reason in zip(cases, reasons) if reason is not None]
    if bad:
        print(f"run_cases: {len(bad)} of {len(cases)} cases went wrong: {' '.join(bad)}")
        return 1
    print(f"run_cases: all {len(cases)} cases behaved as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
