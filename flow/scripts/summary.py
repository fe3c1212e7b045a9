import argparse
import os
import re
import sys


def grab(path, pattern, cast=float):
    if not os.path.exists(path):
        sys.exit(f"summary.py: {path} is missing")
    found = re.search(pattern, open(path, errors="replace").read(), re.M)
    if not found:
        sys.exit(f"summary.py: no match for '{pattern}' in {path}")
    return cast(found.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--result", required=True, help="the level's build folder")
    parser.add_argument("--design", required=True)
    args = parser.parse_args()
    reports = os.path.join(args.result, "reports")
    logs = os.path.join(args.result, "logs")

    cells = grab(os.path.join(args.result, "synth", "results.rpt"), r"^cells (\d+)", int)
    setup = grab(os.path.join(reports, "setup.rpt"), r"worst slack max (-?[\d.]+)")
    tns = grab(os.path.join(reports, "setup.rpt"), r"tns max (-?[\d.]+)")
    hold = grab(os.path.join(reports, "hold.rpt"), r"worst slack min (-?[\d.]+)")
    area = grab(os.path.join(reports, "area.rpt"), r"Design area (\d+)")
    utilization = grab(os.path.join(reports, "area.rpt"), r"(\d+)% utilization", int)
    overflow = grab(os.path.join(logs, "place.log"), r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)", int)
    reg_slack = grab(os.path.join(reports, "setup_groups.rpt"),
                     r"group gclk\s*\n(?:.*\n){4}.*?(-?[\d.]+) \((?:MET|VIOLATED)\)")
    print("stage,synth_cells,area_um2,utilization_pct,wns_ns,tns_ns,reg_to_reg_wns_ns,hold_ns,overflow_tracks")
    print(f"place,{cells},{area},{utilization},{setup},{tns},{reg_slack},{hold},{overflow}")


if __name__ == "__main__":
    main()
