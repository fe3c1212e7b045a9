#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

import netlist

TRACK = 0.48

AHB = ["hclk", "hresetn", "hsel", "htrans", "hwrite", "hsize", "hready", "haddr", "hwdata", "hrdata",
       "hreadyout", "hresp", "irq"]
READOUT = ["clk_rd", "rdo_ready", "rdo_valid", "rdo_last", "rdo_data"]
MIDDLE = ["por_n", "scan_mode", "scan_en", "scan_in", "scan_out"]
NORTH_MIDDLE = ["clk_core", "ev_code_start"]


def on_track(x):
    return round(round(x / TRACK) * TRACK, 3)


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
    bits = [p for p in pins if p == name or p.startswith(name + "[")]
    return len(bits)


def cluster_start(positions, pitch):
    return sum(x - pitch * i for i, x in enumerate(positions)) / len(positions)


def legalize(wanted, pitch, low, high):
    """Pins in order of wanted x and at least a pitch apart. A run of touching pins sits
    where its mean displacement is zero."""
    clusters = []
    for name, x in sorted(wanted, key=lambda item: item[1]):
        clusters.append(([name], [x]))
        while len(clusters) > 1:
            (names_a, wanted_a), (names_b, wanted_b) = clusters[-2:]
            if cluster_start(wanted_a, pitch) + pitch * len(names_a) <= cluster_start(wanted_b, pitch):
                break
            clusters[-2:] = [(names_a + names_b, wanted_a + wanted_b)]
    placed = []
    for names, positions in clusters:
        start = min(max(cluster_start(positions, pitch), low), high - pitch * (len(names) - 1))
        placed += [(name, on_track(start + pitch * i)) for i, name in enumerate(names)]
    return placed


def spread(names, centre, pitch):
    start = centre - pitch * (len(names) - 1) / 2
    return [(name, start + pitch * i) for i, name in enumerate(names)]


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

# The floorplan script leaves its plan beside this script's output.
plan = json.load(open(os.path.join(os.path.dirname(args.output), "plan.json")))
die = plan["die"]
body = netlist.read_module(args.netlist, os.environ.get("DESIGN_NAME", "ccr_top"))
ports = netlist.top_ports(body)
port_bits = {bit: name for name, (_, bits) in ports.items() for bit in bits}
quad_height, quad_pins = lef_pins(os.environ["QUADRANT_LEF"], "ccr_quadrant")
pitch = float(os.environ.get("SOUTH_PIN_PITCH", "0.96"))
south_layers = os.environ.get("PIN_LAYERS_SOUTH", "Metal2 Metal4").split()

# PORTS THAT FEED A QUADRANT PIN
# Each such port is placed on the quadrant pin's edge at its x, so the wire runs straight.
feeds = {}
for name, pins in netlist.instances(body, "ccr_quadrant").items():
    x0 = plan["quadrants"][name][0]
    for pin in sorted({re.sub(r"\[\d+\]$", "", p) for p in quad_pins}):
        for bit, net in netlist.pin_nets(pins, pin, bus_width(quad_pins, pin)):
            if net in port_bits:
                layer, x, y = quad_pins[bit]
                feeds.setdefault(net, []).append((layer, x0 + x, "north" if y > quad_height / 2 else "south"))

placed = []

# NORTH EDGE
for bit, targets in feeds.items():
    if len(targets) == 1 and targets[0][2] == "north":
        layer, x, _ = targets[0]
        placed.append((bit, layer, on_track(x), die[3]))
centre = on_track((die[0] + die[2]) / 2)
north_middle = [bit for group in NORTH_MIDDLE for bit in ports[group][1]]
for bit, x in spread(north_middle, centre, 2 * TRACK):
    placed.append((bit, "Metal2", on_track(x), die[3]))

# SOUTH EDGE
# The FIFO SRAMs sit on the south edge, so pins stay clear of them but for the gap between
# them, which takes the test and reset pins. AHB-Lite goes west and the stream east.
fifo = sorted(plan["fifo"].values())
clear = 20.0
taken = {bit for bit, *_ in placed}
wanted = []
for bit, targets in feeds.items():
    if bit not in taken and len(targets) == 1 and targets[0][2] == "south":
        x = targets[0][1]
        for box in fifo:
            if box[0] - clear < x < box[2] + clear:
                x = box[0] - clear if x - box[0] < box[2] - x else box[2] + clear
        wanted.append((bit, x))
taken |= {bit for bit, _ in wanted}
groups = (
    (AHB, fifo[0][0] - clear),
    (READOUT, fifo[1][2] + clear),
    (MIDDLE, (fifo[0][2] + fifo[1][0]) / 2),
)
for names, anchor in groups:
    bits = [bit for group in names for bit in ports[group][1] if bit not in taken]
    span = pitch * (len(bits) - 1)
    if anchor < fifo[0][0]:
        centre_x = anchor - span / 2
    elif anchor > fifo[1][2]:
        centre_x = anchor + span / 2
    else:
        centre_x = anchor
    wanted += spread(bits, centre_x, pitch)
    taken |= set(bits)
for index, (bit, x) in enumerate(legalize(wanted, pitch, die[0] + 20.0, die[2] - 20.0)):
    placed.append((bit, south_layers[index % len(south_layers)], x, die[1]))

# CHECKS
names = [bit for bit, *_ in placed]
missing = set(port_bits) - set(names)
doubled = {bit for bit in names if names.count(bit) > 1}
if missing or doubled:
    sys.exit(f"pins.py: ports without a place {sorted(missing)[:8]}, placed twice {sorted(doubled)[:8]}")
for bit, _, x, y in placed:
    if y == die[1] and any(box[0] - 1.0 < x < box[2] + 1.0 for box in fifo):
        sys.exit(f"pins.py: {bit} at x = {x} lies in front of a FIFO SRAM")

# Pins are 0.2 x 0.72 um (the least area on Metal2 and Metal4), their centres inside the edge.
with open(args.output, "w") as out:
    for bit, layer, x, y in placed:
        y += 0.36 if y == die[1] else -0.36
        out.write(f"place_pin -pin_name {{{bit}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                  f"-pin_size {{0.2 0.72}}\n")
north = sum(1 for p in placed if p[3] == die[3])
print(f"pins: {len(placed)} placed, {north} on the north edge, {len(placed) - north} on the south edge")
