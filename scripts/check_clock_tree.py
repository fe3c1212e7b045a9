#!/usr/bin/env python3
import argparse
import os
import sys
from collections import defaultdict

KINDS = {"root", "node", "input", "sink", "stop"}


def read_tree(path):
    """{pin: (kind, parent, clock, late, early, slew)} from a clock tree walk."""
    if not os.path.isfile(path):
        sys.exit(f"check_clock_tree.py: {path} is missing; the flat session did not run")
    pins = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        try:
            kind, pin, parent, clock = fields[:4]
            late, early, slew = map(float, fields[4:])
        except ValueError:
            sys.exit(f"check_clock_tree.py: {path}:{number}: unreadable line: {line.strip()}")
        if kind not in KINDS:
            sys.exit(f"check_clock_tree.py: {path}:{number}: unknown kind {kind}")
        if kind != "input":
            pins[pin] = (kind, parent, clock, late, early, slew)
    return pins


def limits(pairs, what):
    found = {}
    for pair in pairs:
        name, _, value = pair.partition("=")
        try:
            found[name] = float(value)
        except ValueError:
            sys.exit(f"check_clock_tree.py: {what} {pair} is not CLOCK=NS")
    return found


# SKEW WITH COMMON-PATH CREDIT
# The skew of two sinks is the late arrival of one less the early arrival of the other, less
# the late-early spread at the last node that both share. Below each node the latest late
# and earliest early sink of each branch are kept, so the worst pair is found in one pass.
def tree_figures(pins, root):
    children = defaultdict(list)
    for pin, (kind, parent, *_rest) in pins.items():
        if kind in ("node", "sink"):
            children[parent].append(pin)
    worst = [float("-inf"), None, None, None]
    sinks = []

    def visit(pin):
        kind, _, _, late, early, _ = pins[pin]
        if kind == "sink":
            sinks.append(pin)
            return (late, pin), (early, pin)
        branches = [visit(child) for child in children[pin]]
        branches = [branch for branch in branches if branch]
        if not branches:
            return None
        credit = late - early
        if len(branches) > 1:
            by_late = sorted(range(len(branches)), key=lambda index: -branches[index][0][0])
            by_early = sorted(range(len(branches)), key=lambda index: branches[index][1][0])
            for first in by_late[:2]:
                for second in by_early[:2]:
                    if first != second:
                        skew = branches[first][0][0] - branches[second][1][0] - credit
                        if skew > worst[0]:
                            worst[:] = [skew, branches[first][0][1], branches[second][1][1], pin]
        return max(branch[0] for branch in branches), min(branch[1] for branch in branches)

    # Nodes on one path to a sink are few, but a tree is deep enough to need the room.
    sys.setrecursionlimit(max(10000, sys.getrecursionlimit()))
    visit(root)
    return sinks, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", required=True, help="clock tree walk of the session that the limits apply to")
    parser.add_argument("--insertion", nargs="*", default=[], help="CLOCK=NS, latest arrival at any sink")
    parser.add_argument("--skew", nargs="*", default=[], help="CLOCK=NS, with common-path credit")
    parser.add_argument("--margin", type=float, default=0.0,
                        help="ns that insertion and skew keep inside each limit")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    pins = read_tree(args.tree)
    insertion_limits = {clock: limit - args.margin for clock, limit in limits(args.insertion, "--insertion").items()}
    skew_limits = {clock: limit - args.margin for clock, limit in limits(args.skew, "--skew").items()}
    roots = {pins[pin][2]: pin for pin in pins if pins[pin][0] == "root"}
    faults = []
    lines = []
    for clock in sorted(set(insertion_limits) | set(skew_limits)):
        if clock not in roots:
            faults.append(f"{clock}: no tree from a port in {args.tree}")
            continue
        root = roots[clock]
        sinks, (skew, late_sink, early_sink, common) = tree_figures(pins, root)
        if not sinks:
            faults.append(f"{clock}: no sink under {root}")
            continue
        base = pins[root][3]
        latest = max(sinks, key=lambda pin: pins[pin][3])
        earliest = min(sinks, key=lambda pin: pins[pin][4])
        insertion = pins[latest][3] - base
        spread = max(pins[pin][3] for pin in sinks) - min(pins[pin][3] for pin in sinks)
        by_clock = defaultdict(int)
        for pin in sinks:
            by_clock[pins[pin][2]] += 1
        lines.append(f"{clock}: sinks {len(sinks)} ("
                     + ", ".join(f"{count} on {name}" for name, count in sorted(by_clock.items())) + ")")
        lines.append(f"  insertion {insertion:.3f} ns at {latest}; earliest early arrival "
                     f"{pins[earliest][4] - base:.3f} ns at {earliest}")
        lines.append(f"  late arrival spread {spread:.3f} ns")
        if late_sink:
            lines.append(f"  skew {skew:.3f} ns, {late_sink} late against {early_sink} early, common to {common}")
        else:
            skew = 0.0
            lines.append("  skew 0.000 ns, a single sink")
        if clock in insertion_limits and insertion > insertion_limits[clock]:
            faults.append(f"{clock}: insertion {insertion:.3f} ns over {insertion_limits[clock]:.3g} ns at {latest}")
        if clock in skew_limits and skew > skew_limits[clock]:
            faults.append(f"{clock}: skew {skew:.3f} ns over {skew_limits[clock]:.3g} ns "
                          f"({late_sink} against {early_sink})")

    with open(args.report, "w") as report:
        report.write("\n".join(lines + [f"FAIL {fault}" for fault in faults]) + "\n")
    print("\n".join(lines))
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(f"check_clock_tree.py: {len(faults)} faults")
    kept = f", {args.margin:g} ns inside each" if args.margin else ""
    print(f"check_clock_tree.py: insertion and skew within the limits{kept}")


if __name__ == "__main__":
    main()
