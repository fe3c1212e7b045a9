import argparse
import os
import re
import sys

# Messages of the timer that mean a constraint named nothing.
UNMATCHED = re.compile(r"(not found|matches no|no (?:ports|pins|cells|nets|clocks) matched)", re.I)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--reports", required=True)
    args = parser.parse_args()
    faults = []

    # UNMATCHED CONSTRAINTS
    for line in open(args.log, errors="replace"):
        if UNMATCHED.search(line):
            faults.append(f"constraint: {line.strip()}")

    # UNCONSTRAINED ENDPOINTS
    setup = os.path.join(args.reports, "check_setup.rpt")
    if not os.path.exists(setup):
        faults.append("check_setup.rpt is missing")
    else:
        for line in open(setup):
            if line.strip():
                faults.append(f"check_setup: {line.strip()}")

    # MACROS
    macros = os.path.join(args.reports, "macros.rpt")
    lines = open(macros).read().splitlines() if os.path.exists(macros) else []
    if not lines or not lines[0].startswith("macros "):
        faults.append("macros.rpt is missing or unreadable")
    elif int(lines[0].split()[1]) == 0:
        faults.append("no macro was found")
    faults += [f"macro: {line[6:]}" for line in lines[1:] if line.startswith("fault ")]

    # SUPPLY
    supply = [line for line in open(args.log, errors="replace") if line.startswith("supply check: ")]
    if not supply or not supply[-1].startswith("supply check: 0 "):
        faults.append("supply check missing or failed")

    for fault in faults[:40]:
        print(fault)
    if faults:
        sys.exit(f"check_reports.py: {len(faults)} faults")
    print("stage checks: constraints, endpoints, macros and supplies clean")


if __name__ == "__main__":
    main()
