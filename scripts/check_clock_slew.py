#!/usr/bin/env python3
import argparse
import os
import sys


def fail(message):
    sys.exit(f"check_clock_slew.py: {message}")


def read_limits(path):
    """The clock-path max transitions that the session's SDC set: [(ns, [clocks])]."""
    if not os.path.isfile(path):
        fail(f"{path} is missing; the flat session did not run")
    found = None
    for line in open(path):
        words = line.split()
        if not words or words[0] != "clock_slew_limit":
            continue
        found = found or []
        if words[1:] == ["none"]:
            continue
        try:
            found.append((float(words[1]), words[2:]))
        except (IndexError, ValueError):
            fail(f"{path}: unreadable line: {line.strip()}")
    if found is None:
        fail(f"{path} does not say whether the SDC limits clock slew")
    return found


def read_tree(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing; the flat session did not run")
    pins = []
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 7:
            fail(f"{path}:{number}: unreadable line: {line.strip()}")
        try:
            pins.append((fields[0], fields[1], fields[3], float(fields[6])))
        except ValueError:
            fail(f"{path}:{number}: unreadable slew: {line.strip()}")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--session", nargs="+", required=True, help="NAME=PREFIX of each mode and corner's results")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    faults = []
    limited = 0
    total_over = 0
    for entry in args.session:
        name, _, prefix = entry.partition("=")
        limits = read_limits(prefix + ".slack")
        pins = read_tree(prefix + ".tree")
        if not limits:
            lines.append(f"{name}: the constraints set no max transition on clock paths, so there is nothing to hold "
                         f"the {len(pins)} clock tree pins to")
            continue
        limited += 1
        for value, clocks in limits:
            held = [pin for pin in pins if pin[2] in clocks]
            if not held:
                faults.append(f"{name}: the limit of {value:g} ns names {' '.join(clocks)}, which reach no tree pin")
                continue
            worst = max(held, key=lambda pin: pin[3])
            over = [pin for pin in held if pin[3] > value]
            total_over += len(over)
            lines.append(f"{name}: {len(held)} pins of {' '.join(clocks)} against {value:g} ns, worst "
                         f"{worst[3]:.3f} ns at {worst[1]}, {len(over)} over")
            faults += [f"{name}: {pin[1]} ({pin[0]}, {pin[2]}) slew {pin[3]:.3f} ns over {value:g} ns"
                       for pin in sorted(over, key=lambda pin: -pin[3])[:20]]

    with open(args.report, "w") as report:
        report.write("\n".join(lines + [f"FAIL {fault}" for fault in faults]) + "\n")
    print("\n".join(lines))
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        fail(f"{total_over} clock tree pins over their slew limit")
    if not limited:
        print("check_clock_slew.py: note that no session limits clock-path slew; the check passes without measuring")
    else:
        print("check_clock_slew.py: every clock tree pin within its limit")


if __name__ == "__main__":
    main()
