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
    parser.add_argument("--setup-report", default="check_setup.rpt")
    parser.add_argument("--tied-spares", help="clock pins of the spare flops that are tied, one a line")
    args = parser.parse_args()
    faults = []

    # UNMATCHED CONSTRAINTS
    for line in open(args.log, errors="replace"):
        if UNMATCHED.search(line):
            faults.append(f"constraint: {line.strip()}")

    # UNCONSTRAINED ENDPOINTS
    # The spare flops' clock pins are tied, so the timer lists them as unclocked. Exactly the
    # pins on the stage's list are exempt, and the count in the warning must match them.
    tied = set()
    if args.tied_spares:
        if not os.path.exists(args.tied_spares):
            faults.append(f"{args.tied_spares} is missing")
        else:
            tied = {line.strip() for line in open(args.tied_spares) if line.strip()}
    setup = os.path.join(args.reports, args.setup_report)
    exempt = 0
    if not os.path.exists(setup):
        faults.append(f"{args.setup_report} is missing")
    else:
        blocks = []
        for line in (line.strip() for line in open(setup)):
            if not line:
                continue
            if line.startswith("Warning") or not blocks:
                blocks.append((line, []))
            else:
                blocks[-1][1].append(line)
        for header, members in blocks:
            count = re.match(r"Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.$", header)
            if count and tied:
                others = [member for member in members if member not in tied]
                exempt += len(members) - len(others)
                if int(count.group(1)) != len(members):
                    faults.append(f"check_setup: {header} ({len(members)} listed)")
                faults += [f"check_setup: unclocked {member}" for member in others]
            else:
                faults += [f"check_setup: {line}" for line in [header] + members]
        if tied and exempt != len(tied):
            faults.append(f"check_setup: {exempt} of {len(tied)} tied spare flops listed as unclocked")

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
    spares = f", {exempt} tied spare flops exempt" if tied else ""
    print(f"stage checks: constraints, endpoints, macros and supplies clean{spares}")


if __name__ == "__main__":
    main()
