#!/usr/bin/env python3
"""Require that a sign-off run failed the named checks on a planted fault.

Reads the run's report.json. Each named check must have run and failed, and
one of its failed items must mention the given text. A check that is
missing, passed, or failed only on other items makes this script fail.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of the sign-off run")
    parser.add_argument("--mention", required=True, help="text that a failed item of each check must hold")
    parser.add_argument("checks", nargs="+")
    arguments = parser.parse_args()
    try:
        with open(arguments.report) as stream:
            report = json.load(stream)
        checks = report["checks"]
    except (OSError, ValueError, KeyError) as problem:
        print(f"expect_check_fail: cannot read {arguments.report}: {problem}")
        return 1
    bad = 0
    for name in arguments.checks:
        check = checks.get(name)
        if check is None:
            print(f"expect_check_fail: {name} did not run")
            bad += 1
            continue
        failed = [item for item in check.get("items", []) if item.get("status") == "fail"]
        hits = [item for item in failed if arguments.mention in json.dumps(item)]
        if check.get("status") != "fail" or not hits:
            print(f"expect_check_fail: {name} is {check.get('status')}, {len(failed)} failed items, "
                  f"{len(hits)} of them mention {arguments.mention}")
            bad += 1
            continue
        text = hits[0].get("text", "")
        print(f"expect_check_fail: {name} failed as it must: {hits[0].get('name')}: {text[:200]}")
    if bad:
        print(f"expect_check_fail: FAIL: {bad} of {len(arguments.checks)} checks did not fail on the planted fault")
        return 1
    print(f"expect_check_fail: all {len(arguments.checks)} checks failed on the planted fault")
    return 0


if __name__ == "__main__":
    sys.exit(main())
