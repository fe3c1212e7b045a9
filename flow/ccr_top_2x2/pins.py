#!/usr/bin/env python3
"""Pins of the derivative in a 2x2 outline (release 1.6).

Events of channels 0 to 63 on the north edge above the north row and 64 to 127 on the south
edge below the mirrored south row, each at the x of the quadrant pin that it feeds; clk_core and
ev_code_start at the north edge's centre; AHB-Lite, hclk, por_n and the west quadrants' scan pins
on the west edge, and the readout stream, clk_rd and the east quadrants' scan pins on the east
edge, within the strip's height.
"""
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "ccr_top"))
import netlist  # noqa: E402

TRACK_X = 0.48
TRACK_Y = 0.42

AHB = ["hclk", "hresetn", "hsel", "htrans", "hwrite", "hsize", "hready", "haddr", "hwdata", "hrdata",
       "hreadyout", "hresp", "irq", "por_n", "scan_mode", "scan_en"]
READOUT = ["clk_rd", "rdo_ready", "rdo_valid", "rdo_last", "rdo_data"]
NORTH_MIDDLE = ["clk_core", "ev_code_start"]
# Chains of the top's own flops: 16 and 17 on clk_core, 18 on hclk (west), 19 on clk_rd (east)
TOP_CHAIN_SIDE = {16: "west", 17: "east", 18: "west", 19: "east"}


def on_grid(value, pitch):
    return round(round(value / pitch) * pitch, 3)


def lef_pins(path, macro):
    text = open(path).read()
    body = re.search(rf"^MACRO {macro}\s*$(.*?)^END {macro}\s*$", text, re.M | re.S).group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        if "USE POWER" in pin.group(2) or "USE GROUND" in pin.group(2):
            continue
        rect = re.search(r"LAYER (\S+) ;\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin.group(2))
        if not rect:
            sys.exit(f"pins.py: pin {pin.group(1)} of {macro} has no rectangle to read")
        x0, y0, x1, y1 = map(float, rect.groups()[1:])
        pins[pin.group(1)] = (rect.group(1), (x0 + x1) / 2, (y0 + y1) / 2)
    return float(size.group(2)), pins


def bus_width(pins, name):
    return len([p for p in pins if p == name or p.startswith(name + "[")])


def column(bits, centre, pitch):
    """Bits in order from north to south, centred on centre."""
    start = centre + pitch * (len(bits) - 1) / 2
    return [(bit, start - pitch * i) for i, bit in enumerate(bits)]


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

plan = json.load(open(os.path.join(os.path.dirname(args.output), "plan.json")))
die = plan["die"]
strip = plan["strip"]
body = netlist.read_module(args.netlist, os.environ.get("DESIGN_NAME", "ccr_top"))
ports = netlist.top_ports(body)
port_bits = {bit: name for name, (_, bits) in ports.items() for bit in bits}
quad_height, quad_pins = lef_pins(os.environ["QUADRANT_LEF"], "ccr_quadrant")
side_pitch = float(os.environ.get("SIDE_PIN_PITCH", "0.84"))
side_layers = os.environ.get("PIN_LAYERS_SIDE", "Metal3 Metal5").split()

# PORTS THAT FEED A QUADRANT PIN
# A pin on the quadrant's north edge faces the die's north edge in the north row (R0) and its
# south edge in the mirrored south row; mirroring about the x axis keeps every pin's x.
feeds = {}
for name, pins in netlist.instances(body, "ccr_quadrant").items():
    x0 = plan["quadrants"][name][0]
    orient = plan["orient"][name]
    for pin in sorted({re.sub(r"\[\d+\]$", "", p) for p in quad_pins}):
        for bit, net in netlist.pin_nets(pins, pin, bus_width(quad_pins, pin)):
            if net in port_bits:
                layer, x, y = quad_pins[bit]
                outer = y > quad_height / 2
                if orient == "R0":
                    side = "north" if outer else "strip"
                elif orient == "MX":
                    side = "south" if outer else "strip"
                else:
                    sys.exit(f"pins.py: {name} is placed {orient}; R0 and MX are handled")
                west = x0 < (die[0] + die[2]) / 2
                feeds.setdefault(net, []).append((layer, x0 + x, side, "west" if west else "east", name))

placed = []

# NORTH AND SOUTH EDGES
# Events straight above or below their quadrant pins
for bit, targets in feeds.items():
    if len(targets) == 1 and targets[0][2] in ("north", "south"):
        layer, x, side, _, _ = targets[0]
        placed.append((bit, layer, on_grid(x, TRACK_X), die[3] if side == "north" else die[1]))
centre = on_grid((die[0] + die[2]) / 2, TRACK_X)
north_middle = [bit for group in NORTH_MIDDLE for bit in ports[group][1]]
for i, bit in enumerate(north_middle):
    x = centre + 2 * TRACK_X * (i - (len(north_middle) - 1) / 2)
    placed.append((bit, "Metal2", on_grid(x, TRACK_X), die[3]))
taken = {bit for bit, *_ in placed}

# WEST AND EAST EDGES
# Scan pins go to the side of the quadrant that they feed, the top's own chains as listed: those
# of the north row's quadrant above the functional group, the rest below it.
scan_place = {}
for bit in ports["scan_in"][1] + ports["scan_out"][1]:
    targets = feeds.get(bit)
    if targets:
        sides = {target[3] for target in targets}
        rows = {plan["orient"][target[4]] for target in targets}
        if len(sides) != 1 or len(rows) != 1:
            sys.exit(f"pins.py: {bit} feeds quadrants in more than one place")
        scan_place[bit] = (sides.pop(), "north" if rows.pop() == "R0" else "south")
    else:
        chain = int(re.search(r"\[(\d+)\]", bit).group(1))
        if chain not in TOP_CHAIN_SIDE:
            sys.exit(f"pins.py: {bit} feeds no quadrant and is no chain of the top")
        scan_place[bit] = (TOP_CHAIN_SIDE[chain], "south")

strip_middle = (strip[1] + strip[3]) / 2
edges = {"west": die[0], "east": die[2]}
groups = {"west": AHB, "east": READOUT}
for side in ("west", "east"):
    functional = [bit for group in groups[side] for bit in ports[group][1] if bit not in taken]
    scan = [bit for bit in ports["scan_in"][1] + ports["scan_out"][1] if scan_place[bit][0] == side]
    above = [bit for bit in scan if scan_place[bit][1] == "north"]
    below = [bit for bit in scan if scan_place[bit][1] == "south"]
    bits = above + functional + below
    if side == "east" and plan["arrangement"] == "east":
        # The readout pins face the rows of FIFO logic between the stacked SRAMs.
        fifo = sorted(plan["fifo"].values(), key=lambda b: b[1])
        anchor = (fifo[0][3] + fifo[1][1]) / 2 + side_pitch * (len(above) - len(below)) / 2
    else:
        anchor = strip_middle
    low = strip[1] + 10.0
    high = strip[3] - 10.0
    span = side_pitch * (len(bits) - 1)
    if span > high - low:
        sys.exit(f"pins.py: {len(bits)} pins do not fit on the {side} edge within the strip")
    top = min(high, max(low + span, anchor + span / 2))
    for i, bit in enumerate(bits):
        y = on_grid(top - side_pitch * i, TRACK_Y)
        placed.append((bit, side_layers[i % len(side_layers)], edges[side], y))
    taken |= set(bits)

# CHECKS
names = [bit for bit, *_ in placed]
missing = set(port_bits) - set(names)
doubled = {bit for bit in names if names.count(bit) > 1}
if missing or doubled:
    sys.exit(f"pins.py: ports without a place {sorted(missing)[:8]}, placed twice {sorted(doubled)[:8]}")
seen = set()
for bit, layer, x, y in placed:
    if (layer, x, y) in seen:
        sys.exit(f"pins.py: {bit} lands on another pin at {layer} ({x}, {y})")
    seen.add((layer, x, y))

# Pins are 0.2 um wide and 0.72 um deep (the least area on Metal2 to Metal5), inside the edge.
with open(args.output, "w") as out:
    for bit, layer, x, y in placed:
        if y == die[1] or y == die[3]:
            y += 0.36 if y == die[1] else -0.36
            size = "0.2 0.72"
        else:
            x += 0.36 if x == die[0] else -0.36
            size = "0.72 0.2"
        out.write(f"place_pin -pin_name {{{bit}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -pin_size {{{size}}}\n")
count = {side: sum(1 for p in placed if test(p)) for side, test in (
    ("north", lambda p: p[3] == die[3]), ("south", lambda p: p[3] == die[1] and p[2] not in edges.values()),
    ("west", lambda p: p[2] == die[0]), ("east", lambda p: p[2] == die[2]))}
print(f"pins: {len(placed)} placed: " + ", ".join(f"{n} {side}" for side, n in count.items()))
