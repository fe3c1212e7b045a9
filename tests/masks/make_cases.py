import argparse
import os

import klayout.db as db

# LAYERS
ACTIV, GATPOLY, CONT = (1, 0), (5, 0), (6, 0)
METAL1, METAL1_PIN = (8, 0), (8, 2)
METAL2, METAL2_PIN, METAL2_TEXT = (10, 0), (10, 2), (10, 25)
VIA1, VIA2, METAL3 = (19, 0), (29, 0), (30, 0)
METAL5, TOPVIA1, TOPMETAL1, TOPMETAL2 = (67, 0), (125, 0), (126, 0), (134, 0)
BOUNDARY = (189, 4)


def box(cell, layer, x0, y0, x1, y1):
    layout = cell.layout()
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))


def via(layout, name, layers):
    cell = layout.create_cell(name)
    for layer, half in layers:
        box(cell, layer, -half, -half, half, half)
    return cell


def place(parent, child, x, y, rotation=0):
    parent.insert(db.DCellInstArray(child.cell_index(), db.DTrans(rotation, False, x, y)))


# BASE
# A top with a small cell placed three times, a block that holds the cell twice with a via of
# its own, router vias, wires on Metal2, Metal3, Metal5 and the top metals, and a Metal2 pin.
def base():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case_top")

    cell = layout.create_cell("case_cell")
    box(cell, ACTIV, 0.2, 0.5, 1.7, 3.2)
    box(cell, GATPOLY, 0.8, 0.2, 1.0, 3.5)
    box(cell, CONT, 0.4, 1.0, 0.56, 1.16)
    box(cell, METAL1, 0.3, 0.9, 0.66, 2.8)
    box(cell, METAL1_PIN, 0.3, 0.9, 0.66, 2.8)

    block = layout.create_cell("case_block")
    block_via = via(layout, "VIA_Via1_s", [(METAL1, 0.1), (VIA1, 0.095), (METAL2, 0.1)])
    place(block, cell, 0, 0)
    place(block, cell, 2.4, 0)
    place(block, block_via, 0.48, 2.5)
    box(block, METAL2, 0.38, 2.4, 3.0, 2.6)

    router_via = via(layout, "VIA_Via2_YX", [(METAL2, 0.1), (VIA2, 0.095), (METAL3, 0.1)])
    top_via = via(layout, "VIA_TopVia1EWNS", [(METAL5, 0.6), (TOPVIA1, 0.45), (TOPMETAL1, 0.9)])

    place(top, cell, 10, 10)
    place(top, cell, 14.8, 10)
    place(top, cell, 20, 10, rotation=2)
    place(top, block, 30, 20)
    for x, y in ((11, 14), (16, 14), (21, 14), (32, 25)):
        place(top, router_via, x, y)
    place(top, top_via, 40, 40)

    box(top, METAL2, 10.9, 13.9, 21.1, 14.1)
    box(top, METAL3, 10.9, 13.9, 11.1, 26.1)
    box(top, METAL3, 10.9, 24.9, 32.1, 25.1)
    box(top, METAL5, 0, 39, 60, 41)
    box(top, TOPMETAL1, 39, 0, 41, 60)
    box(top, TOPMETAL2, 0, 50, 60, 56)
    box(top, BOUNDARY, 0, 0, 60, 60)
    box(top, METAL2_PIN, 0, 13.9, 0.5, 14.1)
    box(top, METAL2, 0, 13.9, 10.9, 14.1)
    top.shapes(layout.layer(*METAL2_TEXT)).insert(db.DText("din", db.DTrans(0.25, 14.0)))
    return layout


# ECO CASES
# Each takes the base and changes it. The check must pass the first two and fail the others.
def metal2_via2(layout):
    top = layout.cell("case_top")
    box(top, METAL2, 16, 13.9, 16.2, 18.1)
    box(top, VIA2, 16.005, 18.005, 16.195, 18.195)
    box(top, METAL2, 15.9, 17.9, 17.3, 18.1)


def new_via(layout):
    # The merge gives the top's new via the plain name, so the block's own copy becomes $1
    top = layout.cell("case_top")
    layout.rename_cell(layout.cell("VIA_Via1_s").cell_index(), "VIA_Via1_s$1")
    added = via(layout, "VIA_Via1_s", [(METAL1, 0.1), (VIA1, 0.095), (METAL2, 0.1)])
    place(top, added, 10.48, 13.0)
    box(top, METAL1, 10.38, 12.9, 10.58, 13.1)
    box(top, METAL2, 10.38, 12.9, 10.58, 14.0)


def shared_via(layout):
    # The block's own via placed in the top as well, as a merge that renames nothing leaves it
    place(layout.cell("case_top"), layout.cell("VIA_Via1_s"), 10.48, 13.0)


def metal5_added(layout):
    box(layout.cell("case_top"), METAL5, 5, 30, 25, 31)


def topmetal1_moved(layout):
    top = layout.cell("case_top")
    shapes = top.shapes(layout.layer(*TOPMETAL1))
    shapes.clear()
    box(top, TOPMETAL1, 41, 0, 43, 60)


def instance_moved(layout):
    top = layout.cell("case_top")
    cell = layout.cell("case_cell").cell_index()
    for instance in top.each_inst():
        if instance.cell_index == cell and instance.trans.disp == db.Vector(14800, 10000):
            instance.transform(db.Trans(db.Vector(480, 0)))
            return
    raise SystemExit("make_cases.py: no instance at (14.8, 10)")


def child_shape(layout):
    cell = layout.cell("case_cell")
    shapes = cell.shapes(layout.layer(*METAL1))
    shapes.clear()
    box(cell, METAL1, 0.3, 0.9, 0.66, 3.0)


def contact_via(layout):
    # A via cell from Metal1 down to Activ, placed in the top like a router via
    contact = via(layout, "VIA_M1_Activ", [(METAL1, 0.1), (CONT, 0.08), (ACTIV, 0.15)])
    place(layout.cell("case_top"), contact, 25, 5)


CASES = [metal2_via2, new_via, shared_via, metal5_added, topmetal1_moved, instance_moved, child_shape, contact_via]


def write(layout, path):
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(path, options)


def main():
    parser = argparse.ArgumentParser(description="Writes the GDS cases of the mask check")
    parser.add_argument("--out", default=os.path.dirname(os.path.abspath(__file__)))
    args = parser.parse_args()
    write(base(), os.path.join(args.out, "base.gds"))
    for case in CASES:
        layout = base()
        case(layout)
        write(layout, os.path.join(args.out, f"{case.__name__}.gds"))

    # A GDS cut off after its first half
    data = open(os.path.join(args.out, "base.gds"), "rb").read()
    with open(os.path.join(args.out, "unreadable.gds"), "wb") as out:
        out.write(data[:len(data) // 2])
    print(f"make_cases.py: base and {len(CASES) + 1} cases in {args.out}")


if __name__ == "__main__":
    main()
