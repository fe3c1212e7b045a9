#!/usr/bin/env python3
"""Group a sign-off run's timing ends by start and end register group, for the run records."""
import argparse
import collections
import pathlib
import re
import sys

CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")


def group_name(pin):
    name = re.sub(r"\[\d+\]", "[*]", pin)
    name = re.sub(r"_N?\d+_", "_N_", name)
    return name


def read_ends(path, window):
    groups = collections.defaultdict(list)
    seen = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 6:
            sys.exit(f"{path}:{number}: slack line with {len(fields)} fields")
        seen += 1
        check, slack, end = fields[2], float(fields[4]), fields[5]
        start = fields[6] if len(fields) > 6 else ""
        if slack > window:
            continue
        key = (check, group_name(start).split("/")[0], group_name(end))
        groups[key].append(slack)
    if not seen:
        sys.exit(f"{path}: no slack lines")
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs="+", required=True, help="LABEL=SIGNOFF_FOLDER")
    parser.add_argument("--window", type=float, default=0.3, help="list ends with less slack, ns")
    parser.add_argument("--rows", type=int, default=8, help="groups per mode and corner")
    args = parser.parse_args()

    print("| run | mode | corner | check | worst ns | ends | from | to |")
    print("|---|---|---|---|---|---|---|---|")
    for item in args.run:
        label, folder = item.split("=", 1)
        for mode in ("func", "shift"):
            for corner in CORNERS:
                path = pathlib.Path(folder, "timing", mode, corner, "sta.tsv")
                if not path.is_file():
                    sys.exit(f"{path}: missing")
                groups = read_ends(path, args.window)
                ranked = sorted(groups.items(), key=lambda item: min(item[1]))[: args.rows]
                for (check, start, end), slacks in ranked:
                    print(f"| {label} | {mode} | {corner.split('_')[0]} | {check} | {min(slacks):.3f} | "
                          f"{len(slacks)} | {start} | {end} |")


if __name__ == "__main__":
    main()
