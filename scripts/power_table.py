"""Prints the workload power of each level by group, from the sign-off command's reports.

The figures are those of its power check (the workload test at the typical corner). The top's
total counts each quadrant copy at the quadrant's own total, so the quadrant's groups are shown
once and the top's groups hold the top's own cells only. Fails on a missing report, a report
without the power check or without one of the groups.
"""
import argparse
import json
import os
import sys

GROUPS = [("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
          ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw"),
          ("total", "power_mw")]


def fail(message):
    sys.exit(f"power_table.py: {message}")


def power(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    report = json.load(open(path))
    check = report.get("checks", {}).get("power")
    if not check or check.get("status") != "pass":
        fail(f"{path} has no passed power check")
    found = check.get("figures", {})
    values = {}
    for group, key in GROUPS:
        if key not in found:
            fail(f"{path} has no {key}")
        values[group] = found[key]["value"]
    return report["name"], values, check.get("notes", [])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", nargs="+", required=True)
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    rows = [power(path) for path in args.report]
    print(".. list-table:: workload power, mW" + (f" ({args.label})" if args.label else ""))
    print("   :header-rows: 1\n")
    print("   * - level")
    for group, _ in GROUPS:
        print(f"     - {group}")
    for name, values, _ in rows:
        print(f"   * - {name}")
        for group, _ in GROUPS:
            print(f"     - {values[group]:.2f}")
    for name, _, notes in rows:
        for note in notes:
            print(f"\n{name}: {note}")


if __name__ == "__main__":
    main()
