import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="the platform's KLayout technology")
    parser.add_argument("--map", required=True, help="the platform's layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # CELL LAYOUTS
    # Every cell of the DEF is taken from these layouts, never from its LEF view.
    sources = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        sources.append(layout)
    known = {cell.name for layout in sources for cell in layout.each_cell()}

    # DEF
    # LEF paths are given in full, because the technology file counts them from the DEF's
    # folder and a wrong one only warns, dropping the vias.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.abspath(args.map)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layouts = sources
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge.py: no cell {args.top} in {args.def_file}")

    # CHECKS
    # A placed cell without a layout, or a layer that the map does not name, stops the merge.
    missing = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name.startswith("VIA_") or cell.name.startswith(args.top):
            continue
        base = cell.name.split("$")[0]
        if base not in known:
            missing.add(cell.name)
    if missing:
        sys.exit(f"gds_merge.py: no layout for {len(missing)} cells, such as {sorted(missing)[:5]}")
    unnamed = [str(layout.get_info(index)) for index in layout.layer_indexes()
               if layout.get_info(index).layer < 0 and not layout.is_free_layer(index)
               and not layout.begin_shapes(top, index).at_end()]
    if unnamed:
        sys.exit(f"gds_merge.py: layers without a GDS number: {unnamed}")

    # OUTPUT
    for cell in [layout.cell(index) for index in layout.each_top_cell()]:
        if cell.name != args.top:
            cell.prune_cell()
    # No time stamps, so that the same DEF always gives the same file.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.output, save)
    cells = sum(1 for _ in top.each_inst())
    print(f"gds: {args.output}, {cells} instances, {layout.cells()} cells")


if __name__ == "__main__":
    main()
