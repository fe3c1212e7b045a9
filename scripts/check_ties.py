"""Checks the shared tie cells of a layout.

Every net that a tie cell drives must have at least one load and at most --max-fanout (the
library's fanout limit), and must not span a row of blocks: no tie net may have pins both south
and north of a row of SRAMs. A pin of a block counts on the side of the edge that it lies on.
Prints one line a level and fails on the first layout with a fault, on a layout without tie
cells, and on a DEF or LEF that it can't read.
"""
import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_lef  # noqa: E402

TIE_MASTERS = ("sg13g2_tiehi", "sg13g2_tielo")
EDGE = 1.0  # um: a block's pin this close to its south or north edge lies on that edge


def fail(message):
    sys.exit(f"check_ties.py: FAIL: {message}")


def pin_point(component, cell, pin):
    """Middle of a pin's first shape, in the layout's frame."""
    rects = cell["pins"].get(pin, {}).get("rects")
    if not rects:
        fail(f"pin {pin} of {component['master']} has no shape in the LEF")
    _, x0, y0, x1, y1 = rects[0]
    px, py = (x0 + x1) / 2, (y0 + y1) / 2
    w, h = cell["width"], cell["height"]
    orient = component["orient"]
    if orient in ("N", "R0"):
        x, y = px, py
    elif orient in ("S", "R180"):
        x, y = w - px, h - py
    elif orient in ("FN", "MY"):
        x, y = w - px, py
    elif orient in ("FS", "MX"):
        x, y = px, h - py
    else:
        fail(f"orientation {orient} of a {component['master']} is not handled")
    return component["x"] + x, component["y"] + y


def block_rows(design, cells):
    """The rows of blocks as (south, north) y ranges, blocks that overlap in y merged."""
    spans = []
    for component in design["components"].values():
        cell = cells.get(component["master"])
        if cell and cell["class"] == "BLOCK":
            if component["orient"] in ("E", "W", "FE", "FW", "R90", "R270"):
                fail(f"a block turned {component['orient']} is not handled")
            spans.append([component["y"], component["y"] + cell["height"]])
    rows = []
    for south, north in sorted(spans):
        if rows and south < rows[-1][1]:
            rows[-1][1] = max(rows[-1][1], north)
        else:
            rows.append([south, north])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max-fanout", type=int, default=8)
    args = parser.parse_args()
    for path in [args.def_file] + args.lef:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    cells = read_lef(args.lef)
    design = read_def(args.def_file)
    components = design["components"]
    rows = block_rows(design, cells)

    ties = {name for name, component in components.items() if component["master"] in TIE_MASTERS}
    if not ties:
        fail(f"{args.def_file} has no tie cell")
    faults = []
    fanouts = collections.Counter()
    driven = set()
    for net, pins in design["nets"].items():
        drivers = [inst for inst, pin in pins if inst in ties]
        if not drivers:
            continue
        if len(drivers) > 1:
            faults.append(f"net {net} has {len(drivers)} tie cells")
        driven.update(drivers)
        loads = [(inst, pin) for inst, pin in pins if inst not in ties]
        if any(inst == "PIN" for inst, _ in loads):
            faults.append(f"net {net} of a tie cell reaches a port")
            continue
        fanouts[len(loads)] += 1
        if not loads:
            faults.append(f"tie net {net} has no load")
        if len(loads) > args.max_fanout:
            faults.append(f"tie net {net} has {len(loads)} loads, over {args.max_fanout}")
        points = []
        for inst, pin in pins:
            component = components.get(inst)
            if component is None or component["x"] is None:
                fail(f"instance {inst} of net {net} is missing or not placed")
            cell = cells.get(component["master"])
            if cell is None:
                fail(f"no LEF for {component['master']}")
            x, y = pin_point(component, cell, pin)
            block = cell["class"] == "BLOCK"
            points.append((y, block, component["y"], component["y"] + cell["height"]))
        for south, north in rows:
            sides = set()
            for y, block, bottom, top in points:
                if block and bottom >= south - EDGE and top <= north + EDGE:
                    if y - bottom <= EDGE:
                        sides.add("south")
                    elif top - y <= EDGE:
                        sides.add("north")
                    else:
                        faults.append(f"tie net {net} reaches a block pin off its south and north edges")
                elif y < south:
                    sides.add("south")
                elif y > north:
                    sides.add("north")
            if sides == {"south", "north"}:
                faults.append(f"tie net {net} spans the block row from {south:.2f} to {north:.2f} um")
    for tie in sorted(ties - driven):
        faults.append(f"tie cell {tie} drives no net")
    loads = sum(count * fanout for fanout, count in fanouts.items())
    histogram = ", ".join(f"{fanout}: {fanouts[fanout]}" for fanout in sorted(fanouts))
    print(f"ties: {len(ties)} tie cells drive {loads} pins; nets by load count {{{histogram}}}; "
          f"{len(rows)} block rows")
    if faults:
        for fault in faults[:20]:
            print(f"  {fault}")
        fail(f"{len(faults)} faults in {args.def_file}")
    print(f"ties: PASS: every tie net has 1 to {args.max_fanout} loads and stays on one side of each block row")


if __name__ == "__main__":
    main()
