import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the router's list of violations")
    parser.add_argument("--log", required=True, help="the stage's log")
    args = parser.parse_args()

    if not os.path.exists(args.report):
        sys.exit(f"drc_count.py: {args.report} is missing")
    text = open(args.report, errors="replace").read()
    kinds = re.findall(r"^\s*violation type:\s*(.+?)\s*$", text, re.M)
    if text.strip() and not kinds:
        sys.exit(f"drc_count.py: no violation could be read from {args.report}")

    # The router's own last count must agree with the list.
    counts = re.findall(r"Number of violations = (\d+)\.", open(args.log, errors="replace").read())
    if not counts:
        sys.exit(f"drc_count.py: {args.log} has no violation count of the router")
    if int(counts[-1]) != len(kinds):
        sys.exit(f"drc_count.py: the router counted {counts[-1]} violations, the list has {len(kinds)}")

    print(f"violations {len(kinds)}")
    for kind in sorted(set(kinds)):
        print(f"{kind} {kinds.count(kind)}")


if __name__ == "__main__":
    main()
