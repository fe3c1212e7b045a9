#!/usr/bin/env python3
"""Draw the wires that a metal-only change added and removed, over the cell outlines of its region."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# GDS layers of the routing metals, and the colours of what was added and removed on each
METALS = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0)}
ADDED = {"Metal1": 0x00a000, "Metal2": 0x0050ff, "Metal3": 0xe00000, "Metal4": 0xff9000}
REMOVED = 0x808080
OUTLINE = (189, 4)


def top_shapes(layout, top, layer):
    index = layout.find_layer(*layer)
    region = db.Region()
    if index is not None:
        region.insert(top.shapes(index))
        region.merge()
    return region


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the released GDS")
    parser.add_argument("--gds", required=True, help="the changed GDS")
    parser.add_argument("--top", required=True)
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="um; default the box of every change with a margin")
    parser.add_argument("--margin", type=float, default=20.0, help="um around the changes")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    base = db.Layout()
    base.read(args.base)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(args.gds, True)
    layout = view.cellview(index).layout()
    top = layout.cell(args.top)
    base_top = base.cell(args.top)
    if top is None or base_top is None:
        sys.exit(f"change_image: no cell {args.top} in both files")
    if abs(layout.dbu - base.dbu) > 1e-9:
        sys.exit("change_image: the two files differ in database unit")

    # CHANGED WIRES
    # The top cell's own wires on each metal, compared as merged regions: what only the change
    # has is drawn in the metal's colour, what only the release has in grey.
    box = db.Box()
    drawn = []
    for number, (name, layer) in enumerate(METALS.items()):
        new = top_shapes(layout, top, layer)
        old = top_shapes(base, base_top, layer)
        for kind, shapes, colour in (("added", new - old, ADDED[name]), ("removed", old - new, REMOVED)):
            if shapes.is_empty():
                continue
            marker = layout.layer(db.LayerInfo(1000 + 2 * number + (kind == "removed"), 0, f"{name} {kind}"))
            top.shapes(marker).insert(shapes)
            box += shapes.bbox()
            drawn.append((marker, colour, f"{name} {kind}"))
    if not drawn:
        sys.exit("change_image: the two files have the same wires")

    view.clear_layers()
    outline = layout.find_layer(*OUTLINE)
    if outline is not None:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{OUTLINE[0]}/{OUTLINE[1]}@1"
        properties.frame_color = 0xb0b0b0
        properties.fill_color = 0xffffff
        properties.dither_pattern = 1
        view.insert_layer(view.end_layers(), properties)
    for marker, colour, name in drawn:
        info = layout.get_info(marker)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 0
        properties.width = 2
        properties.name = name
        view.insert_layer(view.end_layers(), properties)

    if args.window:
        x0, y0, x1, y1 = args.window
        window = db.DBox(x0, y0, x1, y1)
    else:
        window = box.to_dtype(layout.dbu).enlarged(args.margin, args.margin)
    height = max(200, int(args.width * window.height() / window.width()))
    view.max_hier()
    view.zoom_box(window)
    view.save_image(args.output, args.width, height)
    print(f"change_image: {args.output}: {len(drawn)} layers of changed wires in "
          f"({window.left:.1f} {window.bottom:.1f}) to ({window.right:.1f} {window.top:.1f}) um")


if __name__ == "__main__":
    main()
