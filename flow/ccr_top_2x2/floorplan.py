#!/usr/bin/env python3
"""Outline and macro places of the derivative in a 2x2 outline (release 1.6)."""
import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "ccr_top"))
import netlist  # noqa: E402

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
GRID = 0.005


def setting(name):
    value = os.environ.get(name)
    if value is None:
        sys.exit(f"floorplan.py: {name} is not set")
    return value


def number(name):
    return float(setting(name))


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
sram = setting("SRAM_MACRO")

quad_width, quad_height, quad_pins = lef_macro(setting("QUADRANT_LEF"), "ccr_quadrant")
sram_width, sram_height, _ = lef_macro(setting("SRAM_LEF"), sram)

# OUTLINE
# From south to north: edge margin, south band, south row, strip, north row, north band, edge
# margin. Every boundary lies on the row grid, and each row of quadrants is 255 rows high.
side_margin = math.ceil(number("SIDE_MARGIN") / SITE_WIDTH) * SITE_WIDTH
edge_margin = math.ceil(number("EDGE_MARGIN") / ROW_HEIGHT) * ROW_HEIGHT
channel = number("CHANNEL_WIDTH")
south_band_rows = math.ceil(number("SOUTH_BAND") / ROW_HEIGHT)
north_band_rows = math.ceil(number("NORTH_BAND") / ROW_HEIGHT)
strip_rows = int(setting("STRIP_ROWS"))
quad_rows = round(quad_height / ROW_HEIGHT)
if abs(quad_rows * ROW_HEIGHT - quad_height) > 1e-6:
    sys.exit(f"floorplan.py: the quadrant's height {quad_height} is not a whole number of rows")

sites = math.ceil((2 * quad_width + channel) / SITE_WIDTH)
rows = south_band_rows + 2 * quad_rows + strip_rows + north_band_rows
core = (side_margin, edge_margin, side_margin + sites * SITE_WIDTH, edge_margin + rows * ROW_HEIGHT)
die = (0.0, 0.0, snap(core[2] + side_margin, GRID), snap(core[3] + edge_margin, GRID))

# QUADRANTS
# By the lowest event channel each takes: 0 to 31 north-west, 32 to 63 north-east, 64 to 95
# south-west, 96 to 127 south-east.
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

east_x = snap(core[2] - quad_width, SITE_WIDTH)
quad_x = [snap(core[0], GRID), east_x]
south_y = snap(core[1] + south_band_rows * ROW_HEIGHT, GRID)
strip = (core[0], snap(south_y + quad_height, GRID), core[2], snap(south_y + quad_height + strip_rows * ROW_HEIGHT, GRID))
north_y = strip[3]
places = {
    quad_names[0]: (quad_x[0], north_y, "R0"),
    quad_names[1]: (quad_x[1], north_y, "R0"),
    quad_names[2]: (quad_x[0], south_y, "MX"),
    quad_names[3]: (quad_x[1], south_y, "MX"),
}
quad_boxes = {name: (x, y, x + quad_width, y + quad_height) for name, (x, y, _) in places.items()}
channels = [(quad_x[0] + quad_width, y, quad_x[1], y + quad_height) for y in (north_y, south_y)]
for left, _, right, _ in channels:
    if not 0 < right - left <= 40.0:
        sys.exit(f"floorplan.py: a channel of {right - left:.2f} um is outside (0, 40]")
if quad_boxes[quad_names[1]][3] + north_band_rows * ROW_HEIGHT > core[3] + 1e-6:
    sys.exit("floorplan.py: the north row and band do not fit in the core")

# FIFO SRAMS
# Stacked: the lower one mirrored (MX) with its pins up, the upper one R0 with its pins down,
# and the FIFO logic in the rows between them.
fifo_names = sorted(netlist.instances(body, sram))
if len(fifo_names) != 2:
    sys.exit(f"floorplan.py: found {len(fifo_names)} SRAMs at the top")
clearance = number("FIFO_CLEARANCE")
arrangement = setting("FIFO_ARRANGEMENT")
if arrangement == "east":
    fifo_x = snap(core[2] - number("FIFO_EAST_CLEARANCE") - sram_width, SITE_WIDTH)
elif arrangement == "middle":
    fifo_x = snap((die[0] + die[2] - sram_width) / 2, SITE_WIDTH)
else:
    sys.exit(f"floorplan.py: FIFO_ARRANGEMENT is east or middle, not {arrangement}")
clearance_rows = math.ceil(clearance / ROW_HEIGHT)
lower_y = snap(strip[1] + clearance_rows * ROW_HEIGHT, GRID)
upper_y = snap(strip[3] - clearance_rows * ROW_HEIGHT - sram_height, GRID)
gap = upper_y - lower_y - sram_height
if gap < 4 * ROW_HEIGHT:
    sys.exit(f"floorplan.py: {gap:.2f} um between the FIFO SRAMs, under four rows")
fifo_places = {fifo_names[0]: (fifo_x, lower_y, "MX"), fifo_names[1]: (fifo_x, upper_y, "R0")}

# BANDS, ROOT GATES AND SYNCHRONIZERS
# Each root gate sits over its quadrant's gclk pin in the band's second row from the quadrant,
# and the synchronizers in the next row out.
_, gclk_x, _ = quad_pins["gclk"]
north_band = (core[0], quad_boxes[quad_names[0]][3], core[2], core[3])
south_band = (core[0], core[1], core[2], south_y)
north_gate_y = snap(north_band[1] + ROW_HEIGHT, GRID)
south_gate_y = snap(south_band[3] - 2 * ROW_HEIGHT, GRID)
root_gates = {}
for name, (x, y, orient) in places.items():
    gate_y, step = (north_gate_y, 1) if orient == "R0" else (south_gate_y, -1)
    root_gates[name] = (snap(x + gclk_x, SITE_WIDTH), gate_y, step)

# PLAN
# The pin and power scripts read the outline and the macro places from plan.json.
plan = {
    "die": die,
    "core": core,
    "strip": strip,
    "north_band": north_band,
    "south_band": south_band,
    "channels": channels,
    "quadrants": quad_boxes,
    "orient": {name: orient for name, (_, _, orient) in places.items()},
    "fifo": {name: (x, y, x + sram_width, y + sram_height) for name, (x, y, _) in fifo_places.items()},
    "fifo_orient": {name: orient for name, (_, _, orient) in fifo_places.items()},
    "arrangement": arrangement,
}
with open(os.path.join(os.path.dirname(args.output), "plan.json"), "w") as out:
    json.dump(plan, out, indent=1)

with open(args.output, "w") as out:
    out.write(f"set die_area {box(die)}\n")
    out.write(f"set core_area {box(core)}\n")
    out.write(f"set macro_halo {number('MACRO_HALO'):.2f}\n")
    for name, (x, y, orient) in places.items():
        out.write(f"set quadrant_place({name}) {{{x:.3f} {y:.3f} {orient}}}\n")
    for name, (x, y, orient) in fifo_places.items():
        out.write(f"set fifo_place({name}) {{{x:.3f} {y:.3f} {orient}}}\n")
    for name, (x, y, step) in root_gates.items():
        out.write(f"set root_gate_site({name}) {{{x:.3f} {y:.3f}}}\n")
        out.write(f"set sync_row_step({name}) {step}\n")
    out.write(f"set channel_boxes {{{' '.join(box(channel_box) for channel_box in channels)}}}\n")

area = die[2] * die[3]
print(f"die {die[2]:.2f} x {die[3]:.2f} um = {area:,.0f} um2, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um "
      f"({sites} sites, {rows} rows)")
print(f"quadrants at x = {quad_x[0]:.2f}, {quad_x[1]:.2f}; south row y = {south_y:.2f} (MX), north row y = {north_y:.2f}; "
      f"channels {channels[0][2] - channels[0][0]:.2f} um")
print(f"strip {strip_rows} rows ({strip[3] - strip[1]:.2f} um); FIFO SRAMs {arrangement} at x = {fifo_x:.2f}, "
      f"y = {lower_y:.2f} (MX) and {upper_y:.2f} (R0), {gap:.2f} um between them")
