#!/usr/bin/env python3
"""Write the ECO's DEF: the released DEF with the wiring of the nets that the change routed."""

import argparse
import csv
import re
import sys

ROUTED = "+ ROUTED"
PIN = re.compile(r"\( (\S+) (\S+) \)")


def fail(message):
    sys.exit(f"eco_splice.py: {message}")


def read_def(path):
    """Text before the NETS section, its entries by name in order, and the text after it."""
    lines = open(path).read().split("\n")
    try:
        start = next(i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;$", line))
        end = next(i for i, line in enumerate(lines) if line == "END NETS")
    except StopIteration:
        fail(f"{path} has no NETS section")
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            if current is not None:
                fail(f"{path}: entry {current[0]} does not end")
            current = [line.split()[1], [line]]
        elif current is None:
            fail(f"{path}: line outside a net: {line}")
        else:
            current[1].append(line)
        if current is not None and line.rstrip().endswith(";"):
            name, text = current
            if name in entries:
                fail(f"{path}: net {name} twice")
            entries[name] = "\n".join(text)
            order.append(name)
            current = None
    if current is not None:
        fail(f"{path}: entry {current[0]} does not end")
    return lines[:start], entries, order, lines[end:]


def pins(entry):
    head = entry.split("\n")[0]
    head = head.split(" + ")[0]
    return PIN.findall(head)


def segments(entry):
    if ROUTED not in entry:
        return []
    wiring = entry.split(ROUTED, 1)[1].rstrip().rstrip(";")
    return [" ".join(part.split()) for part in wiring.split(" NEW ") if part.strip()]


def merge(entry, branch, tap):
    """The released entry with the branch's new pins and wiring. The branch is wired with the
    default rule, so its segments are marked TAPER where the net has a non-default rule."""
    head, rest = entry.split("\n", 1) if "\n" in entry else (entry, "")
    own = set(pins(entry))
    added = [pin for pin in pins(branch) if pin not in own]
    if tap not in own:
        fail(f"tap {tap[0]}/{tap[1]} is not a pin of {entry.split()[1]}")
    if not added:
        fail(f"branch of {entry.split()[1]} adds no pin")
    cut = head.find(" + ")
    text = " ".join(f"( {inst} {pin} )" for inst, pin in added)
    head = f"{head[:cut]} {text}{head[cut:]}" if cut >= 0 else f"{head} {text}"
    entry = head + ("\n" + rest if rest else "")

    tapered = "NONDEFAULTRULE" in entry
    wiring = []
    for segment in segments(branch):
        layer, points = segment.split(" ", 1)
        if tapered and not points.startswith("TAPER"):
            points = "TAPER " + points
        wiring.append(f"{layer} {points}")
    if not wiring:
        fail(f"branch of {entry.split()[1]} has no wiring")
    if ROUTED not in entry:
        fail(f"{entry.split()[1]} has no wiring to join the branch to")
    body = entry.rstrip()
    if not body.endswith(";"):
        fail(f"{entry.split()[1]} does not end with ';'")
    body = body[:-1].rstrip()
    return body + "".join(f"\n      NEW {segment}" for segment in wiring) + " ;", len(added)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the released DEF")
    parser.add_argument("--routed", required=True, help="the ECO session's DEF, held nets without wiring")
    parser.add_argument("--nets", required=True, help="the session's table of changed nets")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    head, base, order, tail = read_def(args.base)
    _, routed, routed_order, _ = read_def(args.routed)
    kinds = {}
    with open(args.nets) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            kinds[row["net"]] = row
    if not kinds:
        fail(f"{args.nets} lists no net")

    out = dict(base)
    counts = {"new": 0, "rerouted": 0, "branched": 0}
    for name, row in kinds.items():
        kind = row["kind"]
        if kind not in counts:
            fail(f"{name}: unknown kind {kind}")
        counts[kind] += 1
        if kind == "new":
            if name in base:
                fail(f"new net {name} is in the released DEF")
            if name not in routed:
                fail(f"new net {name} is not in the session's DEF")
            out[name] = routed[name]
            order.append(name)
        elif kind == "rerouted":
            if name not in base or name not in routed:
                fail(f"net {name} is missing from a DEF")
            out[name] = routed[name]
        else:
            branch = row["branch"]
            tap = tuple(row["tap"].rsplit("/", 1))
            if name not in base or branch not in routed:
                fail(f"net {name} or its branch {branch} is missing")
            out[name], _ = merge(base[name], routed[branch], tap)

    # every net of the session must be a held net, a changed net or a branch
    branches = {row["branch"] for row in kinds.values() if row["kind"] == "branched"}
    for name in routed_order:
        if name not in base and name not in kinds and name not in branches:
            fail(f"the session's DEF has a net {name} that the table does not name")
    for name in base:
        if name not in routed:
            fail(f"net {name} of the released DEF is missing from the session's DEF")
        if name not in kinds and pins(routed[name]) != pins(base[name]):
            fail(f"net {name} changed its pins but is not in the table")

    with open(args.output, "w") as output:
        for line in head:
            if line.startswith("NETS "):
                fail("two NETS sections")
            output.write(line + "\n")
        output.write(f"NETS {len(order)} ;\n")
        for name in order:
            output.write(out[name] + "\n")
        output.write("\n".join(tail))
    print(f"eco_splice.py: {args.output}: {counts['new']} new nets, {counts['rerouted']} routed again, "
          f"{counts['branched']} joined by a branch, {len(order) - sum(counts.values())} as released")


if __name__ == "__main__":
    main()
