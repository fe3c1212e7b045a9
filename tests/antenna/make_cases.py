#!/usr/bin/env python3
"""Write the antenna deck's selftest layouts: one transistor whose gate is joined by a contact
to a Metal1 plate.

good.gds: a 1 x 1 um plate, a Metal1 ratio of 5 over the gate's 0.2 um2.
plate.gds: a 100 x 100 um plate, a Metal1 ratio of 50,000, over the limit of 200 with no diode
on the net, so every cumulative metal rule from Metal1 up must mark it.
"""

import argparse
import os

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1 = (1, 0), (5, 0), (6, 0), (8, 0)


def write(path, plate):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))

    box(ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(GATPOLY, 0.9, -0.5, 1.1, 2.5)
    box(CONT, 0.92, 2.2, 1.08, 2.36)
    box(METAL1, 0.5, 2.0, 0.5 + plate, 2.0 + plate)
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    write(os.path.join(args.out, "good.gds"), 1.0)
    write(os.path.join(args.out, "plate.gds"), 100.0)


if __name__ == "__main__":
    main()
