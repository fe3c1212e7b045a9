import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs="+", required=True, help="sign-off output folders, one a level")
    parser.add_argument("--setup-margin", type=float, required=True)
    parser.add_argument("--hold-margin", type=float, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    faults = []
    lines = []
    for run in args.run:
        path = os.path.join(run, "report.json")
        if not os.path.isfile(path):
            faults.append(f"{path} is missing")
            continue
        try:
            report = json.load(open(path))
            figures = report["figures"]
        except (ValueError, KeyError) as error:
            faults.append(f"{path}: unreadable ({error})")
            continue
        name = report.get("name", run)
        # Only a whole run judges every mode and corner
        if report.get("verdict") != "PASS":
            faults.append(f"{name}: verdict {report.get('verdict')}, not a pass")
        for kind, floor in (("setup", args.setup_margin), ("hold", args.hold_margin)):
            ends = {key: value for key, value in figures.items()
                    if key.startswith(f"{kind}_slack_") and key != f"{kind}_slack_ns"}
            if not ends:
                faults.append(f"{name}: no {kind} slack by mode and corner in {path}")
                continue
            key, slack = min(ends.items(), key=lambda item: item[1])
            where = key[len(kind) + 7:-3]
            state = "ok" if slack >= floor else "FAIL"
            lines.append(f"{name:18} {kind:5} {slack:8.3f} ns  at least {floor:g}  {state:4}  {where}")
            if slack < floor:
                faults.append(f"{name}: {kind} slack {slack:.3f} ns in {where}, under {floor:g} ns")

    with open(args.report, "w") as out:
        out.write("\n".join(lines + [f"FAIL {fault}" for fault in faults]) + "\n")
    print("\n".join(lines))
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(f"check_signoff_margins.py: {len(faults)} faults")
    print(f"check_signoff_margins.py: setup at least {args.setup_margin:g} ns and hold at least "
          f"{args.hold_margin:g} ns in every mode and corner of {len(args.run)} sign-off runs")


if __name__ == "__main__":
    main()
