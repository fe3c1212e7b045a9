#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# The two checks of the locked bench that release 1.5 replaces, and the lines that close a run
REPLACED = {
    "upper bits": re.compile(r"status beat upper bits \w+ not zero"),
    "ID": re.compile(r"ID reads 0x0cc20002 after reset|read 0x000 gave 0x0cc20002, expected 0x0cc20001"),
}
CLOSING = re.compile(r"BENCH FAIL: (\d+ errors in \S+|stopped after \d+ errors)$")


def judge(log):
    counts = {name: 0 for name in REPLACED}
    others = []
    text = log.read_text(errors="replace") if log.exists() else ""
    lines = text.splitlines()
    closed = any(line == "BENCH PASS" or CLOSING.search(line) for line in lines)
    stopped = any("stopped after" in line for line in lines)
    for line in lines:
        if "BENCH FAIL" not in line or CLOSING.search(line):
            continue
        for name, pattern in REPLACED.items():
            if pattern.search(line):
                counts[name] += 1
                break
        else:
            others.append(line)
    return counts, others, closed, stopped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", type=Path, help="one run's plusargs a line")
    parser.add_argument("logs", type=Path, help="folder of the runs' logs")
    args = parser.parse_args()
    runs = [line for line in args.runs.read_text().splitlines() if line.strip()]
    if not runs:
        print("locked bench: no runs listed")
        return 1
    totals = {name: 0 for name in REPLACED}
    good = True
    print(f"{'run':48} {'upper bits':>10} {'ID':>4} {'other':>6}")
    for run in runs:
        name = run.replace("+", "").replace(" ", "_").replace("=", "-")
        counts, others, closed, stopped = judge(args.logs / f"{name}.log")
        for key in REPLACED:
            totals[key] += counts[key]
        note = " stopped at 20 errors" if stopped else ""
        note += "" if closed else " no BENCH PASS or closing BENCH FAIL line"
        print(f"{run:48} {counts['upper bits']:>10} {counts['ID']:>4} {len(others):>6}{note}")
        for line in others[:5]:
            print(f"    {line}")
        good &= closed and not others
    for name, total in totals.items():
        if total == 0:
            print(f"locked bench: the replaced {name} check never failed")
            good = False
    print("locked bench: only the two replaced checks fail" if good else "locked bench: FAIL")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
