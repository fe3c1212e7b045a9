#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

TM2 = (134, 0)
WIDE = 5.0
SPACE = 5.0
RUN = 50.0

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file")
parser.add_argument("--gds")
parser.add_argument("--top")
parser.add_argument("--lef", nargs="*", default=[])
parser.add_argument("--report")
args = parser.parse_args()
if bool(args.def_file) == bool(args.gds):
    sys.exit("check_tm2.py: give one of --def or --gds")

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")

# LAYOUT
# A DEF is read through the kit's layer map, so its special wires, vias and pins land on
# the drawing layer as they would in the GDS. LEF paths are made absolute, since the reader
# takes relative ones from the DEF's folder.
layout = db.Layout()
options = db.LoadLayoutOptions()
if args.def_file:
    config = options.lefdef_config
    config.map_file = os.path.join(kit, "sg13g2.map")
    config.lef_files = [os.path.join(platform, "sg13g2_tech.lef")] + [os.path.abspath(lef) for lef in args.lef]
    config.read_lef_with_def = False
    path = args.def_file
else:
    path = args.gds
if not os.path.isfile(path):
    sys.exit(f"check_tm2.py: {path} is missing")
layout.read(path, options)
top = layout.cell(args.top) if args.top else layout.top_cell()
if top is None:
    sys.exit("check_tm2.py: no top cell")
layer = layout.find_layer(*TM2)
if layer is None:
    sys.exit(f"check_tm2.py: {path} has no TopMetal2 (134/0) shapes")

# WIDE LINES
# A line is wide where it is more than 5 um across; shrinking by half that and growing back
# leaves only those parts.
dbu = layout.dbu
metal = db.Region(top.begin_shapes_rec(layer)).merged()
half = round(WIDE / 2 / dbu)
wide = metal.sized(-half).sized(half)

# SPACING
# Facing edges closer than 5 um, where one side is wide and the two run side by side over
# more than 50 um. Shielding is off, because every wide line also lies in the metal and would
# otherwise hide its neighbours. Two wide lines give each gap twice, once from either side.
pairs = metal.separation_check(wide, round(SPACE / dbu), False, db.Region.Euclidian, None,
                               round(RUN / dbu) + 1, None, False)
gaps = {}
for pair in pairs.each():
    box = pair.bbox()
    gaps[(box.left, box.bottom, box.right, box.top)] = pair.distance() * dbu
lines = []
for (left, bottom, right, top), distance in sorted(gaps.items()):
    lines.append(f"TM2.bR {distance:.3f} um apart at ({left * dbu:.2f} {bottom * dbu:.2f})"
                 f" to ({right * dbu:.2f} {top * dbu:.2f})")

summary = (f"TopMetal2: {metal.count()} shapes, {wide.count()} wider than {WIDE:g} um, "
           f"{len(lines)} runs over {RUN:g} um closer than {SPACE:g} um")
if args.report:
    with open(args.report, "w") as out:
        out.write("\n".join([summary] + lines) + "\n")
for line in lines[:20]:
    print(line)
print(summary)
if not wide.count():
    print("check_tm2.py: note that no TopMetal2 line is wider than 5 um")
sys.exit(1 if lines else 0)
