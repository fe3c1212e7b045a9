#!/usr/bin/env python3
"""Judge each timing end on the sign-off slack less the router's crosstalk delta."""

import argparse
import math
import sys

SETUP_SIDE = "max"
HOLD_SIDE = "min"
SHOWN = 15


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is no number")
    if not math.isfinite(value):
        raise Unreadable(f"{where}: '{text}' is not finite")
    return value


def read_signoff(path):
    """Worst slack of each end of the sign-off timing file, with the clock periods it names."""
    ends = {}
    clocks = {}
    finished = False
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    for row, line in enumerate(lines, 1):
        if not line:
            continue
        where = f"{path}:{row}"
        fields = line.split("\t")
        if finished:
            raise Unreadable(f"{where}: lines after the end mark")
        if fields[0] == "end":
            finished = True
        elif fields[0] == "clock":
            if len(fields) < 3:
                raise Unreadable(f"{where}: clock line with {len(fields)} fields")
            clocks[fields[1]] = number(fields[2], where)
        elif fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in (SETUP_SIDE, HOLD_SIDE):
                raise Unreadable(f"{where}: slack line not as expected")
            side, role, pin = fields[1], fields[2], fields[5]
            slack = number(fields[4], where)
            key = (side, pin)
            if key in ends and ends[key][0] != role:
                raise Unreadable(f"{where}: {pin} is a {role} end here and a {ends[key][0]} end before")
            if key not in ends or slack < ends[key][1]:
                ends[key] = (role, slack, fields[6])
    if not finished:
        raise Unreadable(f"{path}: no end mark, the file is cut short")
    if not any(side == SETUP_SIDE for side, _ in ends) or not any(side == HOLD_SIDE for side, _ in ends):
        raise Unreadable(f"{path}: no setup or no hold ends")
    return ends, clocks


def read_delta(path):
    """Slack of each end in each run of a delta session, keyed by run number."""
    runs = {}
    states = {}
    counts = {}
    clocks = {}
    session = None
    finished = False
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    for row, line in enumerate(lines, 1):
        if not line:
            continue
        where = f"{path}:{row}"
        fields = line.split("\t")
        if finished:
            raise Unreadable(f"{where}: lines after the end mark")
        if fields[0] == "end" and len(fields) == 1:
            finished = True
        elif fields[0] == "session" and len(fields) == 2:
            session = fields[1]
        elif fields[0] == "clock" and len(fields) == 3:
            clocks[fields[1]] = number(fields[2], where)
        elif fields[0] == "slack" and len(fields) == 8 and fields[3] in (SETUP_SIDE, HOLD_SIDE):
            run, state, side, role, pin = int(fields[1]), fields[2], fields[3], fields[4], fields[6]
            slack = number(fields[5], where)
            states[run] = state
            ends = runs.setdefault(run, {})
            key = (side, pin)
            counts[(run, side)] = counts.get((run, side), 0) + 1
            if key not in ends or slack < ends[key][1]:
                ends[key] = (role, slack, fields[7])
        elif fields[0] == "ends" and len(fields) == 5:
            expected = int(fields[4])
            found = counts.get((int(fields[1]), fields[3]), 0)
            if found != expected:
                raise Unreadable(f"{where}: {expected} ends announced, {found} listed")
        else:
            raise Unreadable(f"{where}: unknown line '{line[:60]}'")
    if not finished:
        raise Unreadable(f"{path}: no end mark, the session did not finish")
    if session is None or not runs:
        raise Unreadable(f"{path}: no session line or no timing")
    return session, states, runs, clocks


def run_of(states, runs, state, path):
    for run in sorted(states):
        if states[run] == state:
            return runs[run]
    raise Unreadable(f"{path}: no run with the crosstalk terms {state}")


def judge(label, delta_path, signoff_path, problems):
    """Judged ends of one session, and the problems that make it fail."""
    _, states, runs, clocks = read_delta(delta_path)
    signoff, signoff_clocks = read_signoff(signoff_path)
    on = run_of(states, runs, "on", delta_path)
    off = run_of(states, runs, "off", delta_path)

    # Both must time the same clocks at the same periods (CORE_PERIOD against the sign-off run)
    for clock, period in sorted(clocks.items()):
        if clock not in signoff_clocks:
            problems.append(f"{label}: clock {clock} is not in the sign-off run")
        elif abs(signoff_clocks[clock] - period) > 1e-4:
            problems.append(f"{label}: clock {clock} is {period:.3f} ns here and {signoff_clocks[clock]:.3f} ns "
                            "in the sign-off run")
    for clock in sorted(set(signoff_clocks) - set(clocks)):
        problems.append(f"{label}: sign-off clock {clock} is not timed here")

    if set(on) != set(off):
        problems.append(f"{label}: the two runs time different ends")
    judged = []
    missing = sorted(set(on) - set(signoff))
    unjudged = sorted(set(signoff) - set(on))
    for side, pin in missing:
        problems.append(f"{label}: {side} end {pin} is timed by the router and missing from sign-off")
    for side, pin in unjudged:
        problems.append(f"{label}: {side} end {pin} is in sign-off and has no crosstalk delta")
    for key in sorted(set(on) & set(off) & set(signoff)):
        role, slack, start = signoff[key]
        if on[key][0] != role:
            problems.append(f"{label}: {key[1]} is a {role} end in sign-off and a {on[key][0]} end here")
            continue
        delta = off[key][1] - on[key][1]
        # Crosstalk never buys slack: a negative difference is reported and not credited.
        judged.append({"side": key[0], "role": role, "pin": key[1], "start": start, "signoff": slack,
                       "delta": delta, "judged": slack - max(delta, 0.0)})
    if not judged:
        problems.append(f"{label}: no end could be judged")
    return judged


def sanity(path, quiet, coupled, problems):
    """Lines of the sanity session: no delta without wire or with the terms off twice, some with."""
    _, states, runs, _ = read_delta(path)
    offs = [run for run in sorted(states) if states[run] == "off"]
    if len(offs) < 2:
        raise Unreadable(f"{path}: the sanity session needs two runs with the terms off")
    on = run_of(states, runs, "on", path)
    first, second = runs[offs[0]], runs[offs[1]]
    lines = []
    same = max(abs(first[key][1] - second[key][1]) for key in first)
    lines.append(f"terms off in both runs: largest difference {same:.6f} ns over {len(first)} ends")
    if same > 1e-6 or set(first) != set(second):
        problems.append(f"sanity: two runs with the terms off differ in {path}")
    for side in (SETUP_SIDE, HOLD_SIDE):
        for pin in quiet + coupled:
            key = (side, pin)
            if key not in on or key not in first:
                problems.append(f"sanity: {side} end {pin} is not timed in {path}")
                continue
            delta = first[key][1] - on[key][1]
            kind = "no wire" if pin in quiet else "coupled"
            lines.append(f"{side} {pin} ({kind}): delta {delta:.6f} ns")
            if pin in quiet and abs(delta) > 1e-6:
                problems.append(f"sanity: {side} delta at {pin}, which has no wire, is {delta:.6f} ns in {path}")
            if pin in coupled and delta < 0.001:
                problems.append(f"sanity: {side} delta at {pin}, behind a coupled wire, is only {delta:.6f} ns in {path}")
    return lines


def kind(side):
    return "setup" if side == SETUP_SIDE else "hold"


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--session", nargs="+", required=True, metavar="LEVEL/MODE/CORNER=DELTA,STA",
                        help="delta file of a session and the sign-off timing file of the same level, mode and corner")
    parser.add_argument("--sanity", nargs="*", default=[], metavar="DELTA", help="delta files of the sanity sessions")
    parser.add_argument("--quiet", nargs="*", default=[], help="ends of the sanity case behind no wire")
    parser.add_argument("--coupled", nargs="*", default=[], help="ends of the sanity case behind a coupled wire")
    parser.add_argument("--grade", default="", help="name of the speed grade, for the report")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    problems = []
    lines = [f"crosstalk check{' at ' + args.grade if args.grade else ''}", ""]
    failing = 0

    if args.sanity:
        lines.append("SANITY")
    for path in args.sanity:
        try:
            lines += [f"{path}:"] + ["  " + line for line in sanity(path, args.quiet, args.coupled, problems)]
        except Unreadable as error:
            problems.append(f"sanity: {error}")
    if args.sanity:
        lines.append("")

    summary = [("level", "mode", "corner", "check", "ends", "sign-off", "delta", "judged", "worst end")]
    worst_ends = []
    for item in args.session:
        label, _, files = item.partition("=")
        delta_path, _, signoff_path = files.partition(",")
        if not delta_path or not signoff_path or label.count("/") != 2:
            problems.append(f"session argument '{item}' is not LEVEL/MODE/CORNER=DELTA,STA")
            continue
        try:
            judged = judge(label, delta_path, signoff_path, problems)
        except Unreadable as error:
            problems.append(f"{label}: {error}")
            continue
        level, mode, corner = label.split("/")
        negative = [end for end in judged if end["delta"] < -1e-6]
        if negative:
            lines.append(f"{label}: {len(negative)} ends gain slack with crosstalk (up to "
                         f"{-min(end['delta'] for end in negative):.3f} ns), not credited")
        for role in sorted({end["role"] for end in judged}):
            ends = [end for end in judged if end["role"] == role]
            worst = min(ends, key=lambda end: end["judged"])
            summary.append((level, mode, corner, role, str(len(ends)), f"{worst['signoff']:.3f}",
                            f"{worst['delta']:.3f}", f"{worst['judged']:.3f}", worst["pin"]))
        for end in judged:
            end["label"] = label
            if end["judged"] < 0:
                failing += 1
        worst_ends += sorted(judged, key=lambda end: end["judged"])[:SHOWN]
        for side in (SETUP_SIDE, HOLD_SIDE):
            ends = [end for end in judged if end["side"] == side]
            if ends:
                largest = max(ends, key=lambda end: end["delta"])
                worst = min(ends, key=lambda end: end["judged"])
                lines.append(f"{label} {kind(side)}: worst judged {worst['judged']:.3f} ns at {worst['pin']}, "
                             f"largest delta {largest['delta']:.3f} ns at {largest['pin']}, "
                             f"{sum(1 for end in ends if end['judged'] < 0)} of {len(ends)} ends below 0")

    lines += ["", "WORST END OF EACH CHECK (ns)"]
    lines += table(summary) if len(summary) > 1 else ["none judged"]
    lines += ["", f"WORST {SHOWN} ENDS OF EACH SESSION BELOW ZERO (ns)"]
    below = sorted((end for end in worst_ends if end["judged"] < 0), key=lambda end: end["judged"])
    if below:
        rows = [("session", "check", "sign-off", "delta", "judged", "end", "start")]
        rows += [(end["label"], end["role"], f"{end['signoff']:.3f}", f"{end['delta']:.3f}", f"{end['judged']:.3f}",
                  end["pin"], end["start"]) for end in below]
        lines += table(rows)
    else:
        lines.append("none")

    lines += ["", "PROBLEMS"]
    lines += problems if problems else ["none"]
    verdict = "PASS" if not problems and not failing and len(summary) > 1 else "FAIL"
    lines += ["", f"{verdict}: {failing} ends below 0 after the crosstalk delta, {len(problems)} problems"]
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    for line in lines[-3 - (len(problems) if problems else 1):]:
        print(line)
    print(f"crosstalk: report in {args.report}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
