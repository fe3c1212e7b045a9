#!/usr/bin/env python3
"""Draw the region of an ECO from the final GDS, with the cells that it added outlined."""

import argparse
import csv
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--cells", required=True, help="the ECO stage's list of changed cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--margin", type=float, default=15.0, help="um around the added cells")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--show", nargs="*", default=["189/4"],
                        help="layers drawn besides the outlines, LAYER/DATATYPE (cell boundaries)")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    added = []
    with open(args.cells) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["status"] == "added":
                added.append((row["cell"], row["master"], float(row["x_um"]), float(row["y_um"])))
    if not added:
        sys.exit(f"region_image: {args.cells} lists no added cell")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(args.gds, True)
    view.load_layer_props(args.lyp)
    view.max_hier()
    layout = view.cellview(index).layout()
    if layout.cell(args.top) is None:
        sys.exit(f"region_image: no cell {args.top} in {args.gds}")

    # OUTLINES OF THE ADDED CELLS
    # Each cell's box is its master's, from the GDS, at the place that the stage listed.
    marker_layer = layout.layer(db.LayerInfo(1000, 0, "eco added cells"))
    top = layout.cell(args.top)
    region = db.DBox()
    for name, master, x, y in added:
        master_cell = layout.cell(master)
        if master_cell is None:
            sys.exit(f"region_image: no cell {master} in {args.gds} for {name}")
        box = master_cell.dbbox().moved(x, y)
        top.shapes(marker_layer).insert(box)
        region += box
    properties = lay.LayerPropertiesNode()
    properties.source = "1000/0@1"
    properties.frame_color = 0x000000
    properties.fill_color = 0xff00ff
    properties.dither_pattern = 0
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)

    # Only cell boundaries and the outlines are drawn, so that single cells show.
    shown = set(args.show) | {"1000/0"}
    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current()
        info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
        if info is not None:
            node.visible = f"{info.layer}/{info.datatype}" in shown
        layer.next()

    view.zoom_box(region.enlarged(args.margin, args.margin))
    height = int(args.width * (region.height() + 2 * args.margin) / (region.width() + 2 * args.margin))
    view.save_image(args.output, args.width, max(height, 200))
    print(f"region_image: {len(added)} added cells in {region.width():.0f} x {region.height():.0f} um, {args.output}")


if __name__ == "__main__":
    main()
