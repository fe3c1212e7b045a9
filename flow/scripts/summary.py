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


def overflow(log):
    if not os.path.exists(log):
        sys.exit(f"summary.py: {log} is missing")
    totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)", open(log, errors="replace").read(), re.M)
    if not totals:
        sys.exit(f"summary.py: no congestion report in {log}")
    return int(totals[-1])


def placed(args, reports, logs):
    cells = grab(os.path.join(args.result, "synth", "results.rpt"), r"^cells (\d+)", int)
    setup = grab(os.path.join(reports, "setup.rpt"), r"worst slack max (-?[\d.]+)")
    tns = grab(os.path.join(reports, "setup.rpt"), r"tns max (-?[\d.]+)")
    hold = grab(os.path.join(reports, "hold.rpt"), r"worst slack min (-?[\d.]+)")
    area = grab(os.path.join(reports, "area.rpt"), r"Design area (\d+)")
    utilization = grab(os.path.join(reports, "area.rpt"), r"(\d+)% utilization", int)
    reg_slack = grab(os.path.join(reports, "setup_groups.rpt"),
                     r"group gclk\s*\n(?:.*\n){4}.*?(-?[\d.]+) \((?:MET|VIOLATED)\)")
    print("stage,synth_cells,area_um2,utilization_pct,wns_ns,tns_ns,reg_to_reg_wns_ns,hold_ns,overflow_tracks")
    print(f"place,{cells},{area},{utilization},{setup},{tns},{reg_slack},{hold},{overflow(os.path.join(logs, 'place.log'))}")


# The worst hold of a corner over the modes.
def worst(path, corner):
    if not os.path.exists(path):
        sys.exit(f"summary.py: {path} is missing")
    found = re.findall(rf"^hold\S* {corner} wns (-?[\d.]+)", open(path).read(), re.M)
    if not found:
        sys.exit(f"summary.py: no hold at {corner} in {path}")
    return min(float(value) for value in found)


# Later stages write their reports under their own names: setup at the slow corner, hold at
# both, and where routed the router's violations and the overflow of the last full global
# route. An incremental route prints no congestion table, so an ECO gives none.
def later(args, reports, logs):
    slack = os.path.join(reports, f"{args.stage}_slack.rpt")
    area = os.path.join(reports, f"{args.stage}_area.rpt")
    setup = grab(slack, r"^setup slow wns (-?[\d.]+)")
    tns = grab(slack, r"^setup slow wns \S+ tns (-?[\d.]+)")
    hold_slow = worst(slack, "slow")
    hold_fast = worst(slack, "fast")
    cells = grab(area, r"^cells (\d+)", int)
    cell_area = grab(area, r"^cell_area_um2 (\d+)", int)
    utilization = grab(area, r"^utilization_pct ([\d.]+)")
    log = args.log or os.path.join(logs, f"{args.stage}.log")
    flow = overflow(log) if args.routed and not args.incremental else ""
    drc = ""
    if args.routed:
        drc = grab(os.path.join(reports, f"{args.stage}_drc_count.rpt"), r"^violations (\d+)", int)
    print("stage,cells,cell_area_um2,utilization_pct,wns_ns,tns_ns,hold_slow_ns,hold_fast_ns,overflow_tracks,drc")
    print(f"{args.stage},{cells},{cell_area},{utilization},{setup},{tns},{hold_slow},{hold_fast},{flow},{drc}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--result", required=True, help="the level's build folder")
    parser.add_argument("--design", required=True)
    parser.add_argument("--stage", default="place")
    parser.add_argument("--routed", action="store_true", help="the stage routed globally and in detail")
    parser.add_argument("--incremental", action="store_true", help="the stage routed incrementally")
    parser.add_argument("--log", help="the stage's log, if not named after the stage")
    args = parser.parse_args()
    reports = os.path.join(args.result, "reports")
    logs = os.path.join(args.result, "logs")
    if args.stage == "place":
        placed(args, reports, logs)
    else:
        later(args, reports, logs)


if __name__ == "__main__":
    main()
