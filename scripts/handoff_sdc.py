#!/usr/bin/env python3
import argparse
import os
import re
import sys

CHOICE_START = re.compile(r"^if \{\[info exists ::CORE_PERIOD\]\} \{\s*$")
CHOICE_BRANCH = re.compile(r"^(\s+set core_period \S+|\} elseif \{.*\} \{|\} else \{)\s*$")
CHOICE_END = re.compile(r"^\}\s*$")
PERIOD_USE = re.compile(r"\$core_period\b")


def fail(message):
    sys.exit(f"handoff_sdc.py: {message}")


# The SDC picks clk_core's period from CORE_PERIOD at the time it is read. In the hand-off the
# choice and the comment that describes it are removed, and the grade's value is written into
# every command that uses it. A reader that takes single commands from the file, as the view
# timing does with create_clock, then gets the period too.
def fix_period(lines, period, path):
    starts = [index for index, line in enumerate(lines) if CHOICE_START.match(line)]
    if len(starts) > 1:
        fail(f"{path} chooses the period {len(starts)} times")
    if starts:
        start = starts[0]
        end = start + 1
        while end < len(lines) and CHOICE_BRANCH.match(lines[end]):
            end += 1
        if end == len(lines) or not CHOICE_END.match(lines[end]):
            fail(f"{path}:{end + 1}: the period's choice holds more than its branches: {lines[end].strip() if end < len(lines) else 'end of file'}")
        first = start
        while first > 0 and lines[first - 1].startswith("#") and lines[first - 1].strip() != "# PERIOD":
            first -= 1
        lines[first:end + 1] = [f"# clk_core's period of this speed grade is written in ({period} ns)\n"]

    lines = [line if line.startswith("#") else PERIOD_USE.sub(period, line) for line in lines]
    for number, line in enumerate(lines, 1):
        code = line.split("#")[0]
        if "CORE_PERIOD" in code or "core_period" in code:
            fail(f"{path}:{number}: the period is still read: {line.strip()}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--period", required=True, type=float, help="clk_core's period in ns")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    if not os.path.isfile(args.sdc):
        fail(f"{args.sdc} is missing")
    lines = fix_period(open(args.sdc).readlines(), f"{args.period:g}", args.sdc)
    os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
    with open(args.output, "w") as output:
        output.writelines(lines)
    print(f"handoff_sdc.py: {args.output} at {args.period:g} ns")


if __name__ == "__main__":
    main()
