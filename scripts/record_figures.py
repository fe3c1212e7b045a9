"""Writes the recorded figures of whole sign-off runs to the run record.

Reads each level's report.json as the sign-off command wrote it, takes the figures that its
checks mark as recorded, and writes them as name,figure,value rows with six significant digits,
one level after the other. It fails on a missing or unreadable report, on a run that was not a
whole sign-off (PARTIAL, --early or --only), on a report without recorded figures and on two
reports of one level.
"""
import argparse
import json
import os
import sys


def fail(message):
    sys.exit(f"record_figures.py: {message}")


def figures(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"{path} can't be read: {error}")
    for key in ("name", "verdict", "checks"):
        if key not in report:
            fail(f"{path} has no {key}")
    if report["verdict"] not in ("PASS", "OPEN", "FAIL"):
        fail(f"{path} is from a run with verdict {report['verdict']}, not a whole sign-off")
    if report.get("not_run"):
        fail(f"{path} left checks out: {', '.join(map(str, report['not_run']))}")
    found = {}
    for check in report["checks"].values():
        for figure, entry in (check.get("figures") or {}).items():
            if isinstance(entry, dict) and entry.get("recorded"):
                if figure in found:
                    fail(f"{path} records {figure} twice")
                found[figure] = entry["value"]
    if not found:
        fail(f"{path} records no figure")
    return report["name"], report["verdict"], found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    rows = ["name,figure,value"]
    names = set()
    for path in args.report:
        name, verdict, found = figures(path)
        if name in names:
            fail(f"two reports of {name}")
        names.add(name)
        for figure in sorted(found):
            rows.append(f"{name},{figure},{found[figure]:g}")
        print(f"record: {name} ({verdict}), {len(found)} figures from {path}")
    with open(args.output, "w") as output:
        output.write("\n".join(rows) + "\n")


if __name__ == "__main__":
    main()
