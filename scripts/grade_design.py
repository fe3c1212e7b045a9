#!/usr/bin/env python3
import argparse
import json
import os
import sys
import tomllib

# Only the workload runs at the grade's clock ratios. The other cases are timed for
# 7.5 : 20 : 10, and the testbench takes the first +period_ns it is given.
WORKLOAD = "+test=workload"
BASE_PERIOD = "+period_ns=7.5"


def fail(message):
    sys.exit(f"grade_design.py: {message}")


def read_json(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    try:
        return json.load(open(path))
    except ValueError as error:
        fail(f"{path} can't be read: {error}")


def grade_period(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    limits = tomllib.loads(open(path).read())
    for clock in limits.get("timing", {}).get("clock", []):
        if clock.get("name") == "*" and "func" in clock.get("modes", ["func"]):
            return clock["period_ns"]
    fail(f"{path} has no period for the functional clocks")


def grade(design, clock, period):
    found = [entry for entry in design["clocks"] if entry["port"] == clock]
    if len(found) != 1:
        fail(f"{len(found)} clocks named {clock} in the design file")
    found[0]["period_ns"] = period
    found[0]["target_ns"] = period

    plusargs = design["bench"]["plusargs"]
    if not any(WORKLOAD in args.split() for args in plusargs):
        fail(f"the bench has no {WORKLOAD} run")
    for index, args in enumerate(plusargs):
        if "+period_ns=" in args:
            fail(f"the bench run '{args}' sets its own period")
        if WORKLOAD not in args.split():
            plusargs[index] = f"{BASE_PERIOD} {args}"
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the specification's design file")
    parser.add_argument("--limits", required=True, help="the grade's locked limits")
    parser.add_argument("--clock", required=True, help="the port of the graded clock")
    parser.add_argument("--output", required=True)
    parser.add_argument("--check", action="store_true", help="compare with the committed file and write nothing")
    args = parser.parse_args()

    text = grade(read_json(args.design), args.clock, grade_period(args.limits))
    if not args.check:
        with open(args.output, "w") as output:
            output.write(text)
        print(f"grade_design.py: wrote {args.output}")
        return
    if not os.path.isfile(args.output):
        fail(f"{args.output} is missing; run make grade-designs")
    if open(args.output).read() != text:
        fail(f"{args.output} is not what {args.design} and {args.limits} give; run make grade-designs")
    print(f"grade_design.py: {args.output} is current")


if __name__ == "__main__":
    main()
