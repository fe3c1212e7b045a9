#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys

import netlist

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
GRID = 0.005


def setting(name):
    value = os.environ.get(name)
    if value is None:
        sys.exit(f"floorplan.py: {name} is not set")
    return float(value)


def snap(value, step):
    return round(round(value / step) * step, 3)


def lef_macro(path, name):
    text = open(path).read()
    match = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.M | re.S)
    if not match:
        sys.exit(f"floorplan.py: {path} has no macro {name}")
    body = match.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        rect = re.search(r"LAYER (\S+) ;\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin.group(2))
        if rect:
            x0, y0, x1, y1 = map(float, rect.groups()[1:])
            pins[pin.group(1)] = (rect.group(1), (x0 + x1) / 2, (y0 + y1) / 2)
    return float(size.group(1)), float(size.group(2)), pins


def box(values):
    return "{" + " ".join(f"{v:.3f}" for v in values) + "}"


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()
body = netlist.read_module(args.netlist, os.environ.get("DESIGN_NAME", "ccr_top"))
sram = os.environ["SRAM_MACRO"]

quad_width, quad_height, quad_pins = lef_macro(os.environ["QUADRANT_LEF"], "ccr_quadrant")
sram_width, sram_height, _ = lef_macro(os.environ["SRAM_LEF"], sram)

# OUTLINE
side_margin = math.ceil(setting("SIDE_MARGIN") / SITE_WIDTH) * SITE_WIDTH
edge_margin = math.ceil(setting("EDGE_MARGIN") / ROW_HEIGHT) * ROW_HEIGHT
channel = setting("CHANNEL_WIDTH")
north_band = setting("NORTH_BAND")
south_strip = setting("SOUTH_STRIP")

sites = math.ceil((4 * quad_width + 3 * channel) / SITE_WIDTH)
south_rows = math.ceil(south_strip / ROW_HEIGHT)
rows = math.ceil((south_rows * ROW_HEIGHT + quad_height + north_band) / ROW_HEIGHT)
core = (side_margin, edge_margin, side_margin + sites * SITE_WIDTH, edge_margin + rows * ROW_HEIGHT)
die = (0.0, 0.0, core[2] + side_margin, core[3] + edge_margin)

# QUADRANTS
# West to east in channel order, by the lowest event channel that each instance takes.
quadrants = netlist.instances(body, "ccr_quadrant")
first_channel = {}
for name, pins in quadrants.items():
    channels = [int(net[len("ev_valid["):-1]) for _, net in netlist.pin_nets(pins, "ev_valid", 32)
                if net.startswith("ev_valid[")]
    if len(channels) != 32:
        sys.exit(f"floorplan.py: {name} takes {len(channels)} event channels straight from the ports")
    first_channel[name] = min(channels)
quad_names = sorted(first_channel, key=first_channel.get)
if len(quad_names) != 4:
    sys.exit(f"floorplan.py: found {len(quad_names)} quadrants")

# The quadrant pitch is the widest on the site grid that fits the core.
pitch = math.floor(round((core[2] - core[0] - quad_width) / 3 / SITE_WIDTH, 6)) * SITE_WIDTH
quad_y = snap(core[1] + south_rows * ROW_HEIGHT, GRID)
quad_x = [snap(core[0] + q * pitch, GRID) for q in range(4)]
quad_boxes = [(x, quad_y, x + quad_width, quad_y + quad_height) for x in quad_x]
channels = [(quad_boxes[q][2], quad_y, quad_boxes[q + 1][0], quad_boxes[q][3]) for q in range(3)]
for left, _, right, _ in channels:
    if not 0 < right - left <= 40.0:
        sys.exit(f"floorplan.py: a channel of {right - left:.2f} um is outside (0, 40]")
if quad_boxes[3][2] > core[2] + 1e-6:
    sys.exit("floorplan.py: the quadrants do not fit in the core")

# FIFO SRAMS
# Mirrored so that their pins face north to the readout logic, flush with the core's south edge.
centre = snap((die[0] + die[2]) / 2, SITE_WIDTH)
fifo_gap = setting("FIFO_GAP")
fifo_x = [snap(centre - fifo_gap / 2 - sram_width, SITE_WIDTH), snap(centre + fifo_gap / 2, SITE_WIDTH)]
fifo_boxes = [(x, core[1], x + sram_width, core[1] + sram_height) for x in fifo_x]
fifo_names = sorted(netlist.instances(body, sram))
if len(fifo_names) != 2:
    sys.exit(f"floorplan.py: found {len(fifo_names)} SRAMs at the top")
if sram_height > quad_y - core[1] - 40.0:
    sys.exit("floorplan.py: the south strip leaves under 40 um above the FIFO SRAMs")

# NORTH BAND
band = (core[0], quad_y + quad_height, core[2], core[3])
_, gclk_x, _ = quad_pins["gclk"]
first_band_row = math.ceil((band[1] - core[1]) / ROW_HEIGHT)
gate_y = snap(core[1] + (first_band_row + 1) * ROW_HEIGHT, GRID)
root_gates = [(snap(x + gclk_x, SITE_WIDTH), gate_y) for x in quad_x]

# PLAN
# The pin script reads the outline and the macro places from plan.json beside the Tcl plan.
plan = {
    "die": die,
    "quadrants": dict(zip(quad_names, quad_boxes)),
    "fifo": dict(zip(fifo_names, fifo_boxes)),
}
with open(os.path.join(os.path.dirname(args.output), "plan.json"), "w") as out:
    json.dump(plan, out, indent=1)

with open(args.output, "w") as out:
    out.write(f"set die_area {box(die)}\n")
    out.write(f"set core_area {box(core)}\n")
    out.write(f"set macro_halo {setting('MACRO_HALO'):.2f}\n")
    for name, (x, y, *_) in plan["quadrants"].items():
        out.write(f"set quadrant_place({name}) {{{x:.3f} {y:.3f} R0}}\n")
    for name, (x, y, *_) in plan["fifo"].items():
        out.write(f"set fifo_place({name}) {{{x:.3f} {y:.3f} MX}}\n")
    for name, site in zip(quad_names, root_gates):
        out.write(f"set root_gate_site({name}) {box(site)}\n")
    out.write(f"set channel_boxes {{{' '.join(box(channel_box) for channel_box in channels)}}}\n")

print(f"die {die[2]:.2f} x {die[3]:.2f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um "
      f"({sites} sites, {rows} rows)")
print(f"quadrants at x = {', '.join(f'{x:.2f}' for x in quad_x)}, y = {quad_y:.2f}; "
      f"channels {channels[0][2] - channels[0][0]:.2f} um")
print(f"north band {band[3] - band[1]:.2f} um, south strip {quad_y - core[1]:.2f} um, "
      f"{quad_y - core[1] - sram_height:.2f} um above the FIFO SRAMs")
