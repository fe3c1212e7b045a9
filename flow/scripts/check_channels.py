#!/usr/bin/env python3
import argparse
import os
import re
import sys

ORIENTS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", default=os.environ.get("QUADRANT_LEF"))
parser.add_argument("--macro", default="ccr_quadrant")
parser.add_argument("--count", type=int, default=4)
parser.add_argument("--max-width", type=float, default=40.0)
args = parser.parse_args()

for path in (args.def_file, args.lef):
    if not path or not os.path.isfile(path):
        sys.exit(f"check_channels.py: {path} is missing")

# QUADRANT SIZE
lef = open(args.lef).read()
size = re.search(rf"^MACRO {args.macro}\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef, re.M | re.S)
if not size:
    sys.exit(f"check_channels.py: {args.lef} gives no size for {args.macro}")
width, height = float(size.group(1)), float(size.group(2))

# PLACED QUADRANTS
text = open(args.def_file).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
if not units or not components:
    sys.exit(f"check_channels.py: {args.def_file} has no units or components")
scale = float(units.group(1))
boxes = []
for entry in components.group(1).split(";"):
    words = entry.split()
    if len(words) < 3 or words[2] != args.macro:
        continue
    place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
    if not place or place.group(3) not in ORIENTS:
        sys.exit(f"check_channels.py: {words[1]} is not placed: {' '.join(words)}")
    x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
    across, along = (height, width) if place.group(3) in {"E", "W", "FE", "FW"} else (width, height)
    boxes.append((words[1], x, y, x + across, y + along))
if len(boxes) != args.count:
    sys.exit(f"check_channels.py: found {len(boxes)} {args.macro} instances, expected {args.count}")

# CHANNELS
# A channel is the gap between two neighbours in x whose spans in y overlap, so the quadrants are
# taken row by row: one row in release 1.4's outline, two in the 2x2 derivative's. Quadrants of
# different rows must not overlap.
rows = []
for box in sorted(boxes, key=lambda box: box[2]):
    for row in rows:
        if min(row[0][4], box[4]) - max(row[0][2], box[2]) > 0:
            row.append(box)
            break
    else:
        rows.append([box])
faults = 0
for lower, upper in zip(rows, rows[1:]):
    if max(box[4] for box in lower) > min(box[2] for box in upper):
        print(f"rows of {lower[0][0]} and {upper[0][0]} overlap")
        faults += 1
for row in rows:
    row.sort(key=lambda box: box[1])
    if len(row) < 2:
        print(f"{row[0][0]} has no neighbour in its row")
        continue
    for west, east in zip(row, row[1:]):
        gap = east[1] - west[3]
        overlap = min(west[4], east[4]) - max(west[2], east[2])
        state = "ok"
        if overlap <= 0:
            state = "not side by side"
        elif gap <= 0:
            state = "overlapping"
        elif gap > args.max_width:
            state = f"wider than {args.max_width:g} um"
        faults += state != "ok"
        print(f"channel {west[0]} to {east[0]}: {gap:.2f} um {state}")
sys.exit(1 if faults else 0)
