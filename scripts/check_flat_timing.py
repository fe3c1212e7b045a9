#!/usr/bin/env python3
import argparse
import os
import sys

# Groups and checks that must have paths, by mode. In shift mode scan_mode holds every reset
# synchronizer released, so the quadrant resets have no timed release there.
REQUIRED = {
    "func": {
        "all": ["setup", "hold", "recovery", "removal"],
        "into_quadrants": ["setup", "hold"],
        "events_to_quadrants": ["setup", "hold"],
        "from_quadrants": ["setup", "hold"],
        "quadrant_reset": ["recovery", "removal"],
    },
    "shift": {
        "all": ["setup", "hold"],
        "into_quadrants": ["setup", "hold"],
        "from_quadrants": ["setup", "hold"],
    },
}
KINDS = ["setup", "hold", "recovery", "removal"]
CORE_CLOCK = "clk_core"


def read_session(path, faults):
    session = None
    slacks = {}
    periods = {}
    unannotated = None
    if not os.path.isfile(path):
        faults.append(f"{path} is missing; the flat session did not run")
        return None, slacks, periods, unannotated
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "session" and len(words) == 3:
            session = (words[1], words[2])
        elif words[0] == "unannotated" and len(words) >= 2 and words[1].isdigit():
            unannotated = (int(words[1]), words[2:])
        elif words[0] == "slack" and len(words) == 6 and words[2] in KINDS:
            try:
                slacks[(words[1], words[2])] = (float(words[3]), words[4], words[5])
            except ValueError:
                faults.append(f"{path}:{number}: unreadable slack: {line.strip()}")
        elif words[0] == "period" and len(words) == 3:
            try:
                periods[words[1]] = float(words[2])
            except ValueError:
                faults.append(f"{path}:{number}: unreadable period: {line.strip()}")
        elif words[0] in ("paths", "clock_slew_limit"):
            continue
        else:
            faults.append(f"{path}:{number}: unreadable line: {line.strip()}")
    if session is None:
        faults.append(f"{path}: no session line")
    if unannotated is None:
        faults.append(f"{path}: no parasitic annotation count")
    return session, slacks, periods, unannotated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slack", nargs="+", required=True, help="one result file for each mode and corner")
    parser.add_argument("--core-period", type=float, required=True, help="clk_core's period in func mode, in ns")
    parser.add_argument("--setup-margin", type=float, default=0.0, help="ns that setup slack keeps above zero")
    parser.add_argument("--hold-margin", type=float, default=0.0, help="ns that hold slack keeps above zero")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    floors = {"setup": args.setup_margin, "hold": args.hold_margin, "recovery": 0.0, "removal": 0.0}
    faults = []
    lines = []
    for path in args.slack:
        session, slacks, periods, unannotated = read_session(path, faults)
        if session is None:
            continue
        mode, corner = session
        if mode not in REQUIRED:
            faults.append(f"{path}: unknown mode {mode}")
            continue
        # The speed grade reaches the SDC only through CORE_PERIOD, so the period as read is checked
        if mode == "func":
            period = periods.get(CORE_CLOCK)
            if period is None:
                faults.append(f"{mode} {corner}: no period of {CORE_CLOCK} in {path}")
            elif abs(period - args.core_period) > 0.0005:
                faults.append(f"{mode} {corner}: {CORE_CLOCK} is timed at {period:g} ns, not {args.core_period:g} ns")
            else:
                lines.append(f"{mode:5} {corner:4} {CORE_CLOCK} at {period:g} ns")
        if unannotated and unannotated[0]:
            faults.append(f"{mode} {corner}: {unannotated[0]} driven nets have no parasitics, such as "
                          + " ".join(unannotated[1]))
        for group, kinds in REQUIRED[mode].items():
            for kind in kinds:
                if (group, kind) not in slacks:
                    faults.append(f"{mode} {corner}: no {kind} path found in {group}")
        for (group, kind), (slack, start, end) in sorted(slacks.items()):
            floor = floors[kind]
            state = "ok" if slack >= floor else "FAIL"
            lines.append(f"{mode:5} {corner:4} {group:20} {kind:8} {slack:9.3f}  {state:4}  {start} -> {end}")
            if slack < floor:
                faults.append(f"{mode} {corner}: {kind} slack {slack:.3f} ns under {floor:g} ns in {group}, "
                              f"{start} -> {end}")

    with open(args.report, "w") as report:
        report.write("\n".join(lines + [f"FAIL {fault}" for fault in faults]) + "\n")
    print("\n".join(lines))
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(f"check_flat_timing.py: {len(faults)} faults")
    if args.setup_margin or args.hold_margin:
        print(f"check_flat_timing.py: setup at least {args.setup_margin:g} ns and hold at least "
              f"{args.hold_margin:g} ns across the hierarchy, no negative recovery or removal slack")
    else:
        print("check_flat_timing.py: no negative slack across the hierarchy")


if __name__ == "__main__":
    main()
