#!/usr/bin/env python3
import argparse
import os
import re
import sys

KINDS = {"root", "node", "input", "sink", "stop"}
LIMIT_ROW = re.compile(r"^(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
LIMIT_HEADER = {"max slew", "Pin Limit Slew Slack"}
CLOCK_LIMIT = re.compile(r"^set_max_transition\s+(.*?)\[get_clocks\s+(\{[^}]*\}|\S+?)\]\s*$")
SHOWN = 5
LISTED = 10


def fail(message):
    sys.exit(f"check_clock_slew.py: {message}")


def existing(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing; the slew session did not run")
    return open(path)


# SDC AS READ
# The timer's own copy of the constraints gives each clock's clock-path limits, after every
# collection in the project's SDC has been resolved.
def read_clock_limits(path):
    limits = {}
    for number, line in enumerate(existing(path), 1):
        if not line.startswith("set_max_transition") or "-clock_path" not in line.split():
            continue
        match = CLOCK_LIMIT.match(line.strip())
        values = [word for word in match.group(1).split() if not word.startswith("-")] if match else []
        if len(values) != 1:
            fail(f"{path}:{number}: unreadable limit: {line.strip()}")
        try:
            value = float(values[0])
        except ValueError:
            fail(f"{path}:{number}: unreadable limit: {line.strip()}")
        for clock in match.group(2).strip("{}").split():
            limits.setdefault(clock, []).append(value)
    return limits


def read_tree(path):
    """[(kind, pin, clock)] from the clock tree walk."""
    pins = []
    for number, line in enumerate(existing(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 7 or fields[0] not in KINDS:
            fail(f"{path}:{number}: unreadable line: {line.strip()}")
        pins.append((fields[0], fields[1], fields[3]))
    return pins


def read_limits(path):
    """{pin: (limit, slew, violated)} from the timer's max slew report."""
    rows = {}
    for number, line in enumerate(existing(path), 1):
        text = " ".join(line.split())
        if not text or text in LIMIT_HEADER or set(text) == {"-"}:
            continue
        match = LIMIT_ROW.match(text)
        if not match:
            fail(f"{path}:{number}: unreadable line: {line.strip()}")
        pin, limit, slew, slack, status = match.groups()
        row = (float(limit), float(slew), status == "VIOLATED" or float(slack) < 0)
        if pin not in rows or row[0] - row[1] < rows[pin][0] - rows[pin][1]:
            rows[pin] = row
    return rows


def read_unannotated(path):
    names = set()
    counted = 0
    for number, line in enumerate(existing(path), 1):
        if line.startswith(" "):
            names.add(line.strip())
        elif re.match(r"^Found \d+ (partially )?unannotated drivers\.$", line.strip()):
            counted += 1
        elif line.strip():
            fail(f"{path}:{number}: unreadable line: {line.strip()}")
    if counted != 2:
        fail(f"{path} does not list both the unannotated and the partially annotated drivers")
    return names


def judge(name, prefix, margin=0.0):
    """One mode and corner of one level: (summary row, faults)."""
    clock_limits = read_clock_limits(prefix + ".sdc")
    tree = read_tree(prefix + ".tree")
    limits = read_limits(prefix + ".limits")
    unannotated = read_unannotated(prefix + ".annotation")
    faults = []

    if not tree:
        return [name, "0", "-", "-", "-", "-"], [f"{name}: no clock tree pin measured"]
    if not clock_limits:
        faults.append(f"{name}: the SDC as read sets no clock-path max transition")

    drivers = [pin for kind, pin, _ in tree if kind in ("root", "node") and pin in unannotated]
    if drivers:
        faults.append(f"{name}: {len(drivers)} clock nets without parasitics, such as {' '.join(drivers[:SHOWN])}")

    unlimited = sorted({clock for _, _, clock in tree} - set(clock_limits))
    if clock_limits and unlimited:
        faults.append(f"{name}: no clock-path max transition on {' '.join(unlimited)}")

    missing = [pin for _, pin, _ in tree if pin not in limits]
    if missing:
        faults.append(f"{name}: {len(missing)} clock tree pins have no slew limit in the timer's report, "
                      f"such as {' '.join(missing[:SHOWN])}")

    # The timer takes the tightest limit at a pin, so one above the clock's own means that the
    # pin is not held to the clock-path limit at all.
    loose = [pin for _, pin, clock in tree
             if pin in limits and clock in clock_limits and limits[pin][0] > max(clock_limits[clock]) + 5e-5]
    if loose:
        faults.append(f"{name}: {len(loose)} clock tree pins are held to a limit above their clock's, such as "
                      f"{loose[0]} at {limits[loose[0]][0]:.4f} ns")

    measured = [(pin, clock) + limits[pin] for _, pin, clock in tree if pin in limits]
    if not measured:
        return [name, "0", "-", "-", "-", "-"], faults + [f"{name}: no clock tree pin measured"]
    over = sorted((row for row in measured if row[4] or row[3] > row[2] - margin), key=lambda row: row[2] - row[3])
    inside = f" less {margin:g} ns" if margin else ""
    faults += [f"{name}: {pin} ({clock}) slew {slew:.4f} ns over {limit:.4f} ns{inside}"
               for pin, clock, limit, slew, _ in over[:LISTED]]
    if len(over) > LISTED:
        faults.append(f"{name}: {len(over) - LISTED} more pins over their limit")
    pin, clock, limit, slew, _ = max(measured, key=lambda row: row[3])
    return [name, str(len(measured)), f"{slew:.4f}", pin, f"{limit:.4f}", str(len(over))], faults


def table(rows):
    heads = ["session", "pins", "worst slew (ns)", "at pin", "limit (ns)", "over"]
    widths = [max(len(row[column]) for row in rows + [heads]) for column in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(head.ljust(width) for head, width in zip(heads, widths)), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)) for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--session", nargs="+", required=True,
                        help="LEVEL/MODE/CORNER=PREFIX of each slew session's results")
    parser.add_argument("--margin", type=float, default=0.0, help="ns that every slew keeps inside its limit")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    rows = []
    faults = []
    for entry in args.session:
        name, _, prefix = entry.partition("=")
        if not prefix:
            fail(f"session {entry} is not NAME=PREFIX")
        row, found = judge(name, prefix, args.margin)
        rows.append(row)
        faults += found

    lines = table(rows) + [f"FAIL {fault}" for fault in faults]
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        fail(f"{len(faults)} faults in {len(rows)} sessions")
    kept = f", {args.margin:g} ns inside" if args.margin else ""
    print(f"check_clock_slew.py: every clock tree pin within its clock-path limit{kept} in all {len(rows)} sessions")


if __name__ == "__main__":
    main()
