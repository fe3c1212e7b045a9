import argparse
import collections
import hashlib
import os
import re
import sys
import time

import klayout.db as db

# SG13G2 GDS LAYERS
# Layer numbers of the kit's layer table. A layer is judged with all of its datatypes.
LAYERS = {
    "Activ": 1, "GatPoly": 5, "Cont": 6, "nSD": 7, "Metal1": 8, "Passiv": 9, "Metal2": 10,
    "pSD": 14, "DigiBnd": 16, "Via1": 19, "RES": 24, "SRAM": 25, "SalBlock": 28, "Via2": 29,
    "Metal3": 30, "NWell": 31, "nBuLay": 32, "MIM": 36, "ThickGateOx": 44, "PWell": 46,
    "Via3": 49, "Metal4": 50, "TEXT": 63, "Via4": 66, "Metal5": 67, "Recog": 99,
    "EXTBlock": 111, "TopVia1": 125, "TopMetal1": 126, "Vmim": 129, "TopVia2": 133,
    "TopMetal2": 134, "prBoundary": 189,
}
LAYER_NAMES = {number: name for name, number in LAYERS.items()}

# The DEF reader turns every via of the router into a cell named VIA_<via>. Instances of such
# cells in the top are wires, so they are judged layer by layer with the top's own shapes.
VIA_PREFIX = "VIA_"
# A merge renames a cell whose name is taken by adding $<n>
MERGE_SUFFIX = re.compile(r"\$\d+$")
LISTED = 10


class CannotRun(Exception):
    pass


def layer_name(layer):
    return f"{LAYER_NAMES.get(layer[0], 'layer')} {layer[0]}/{layer[1]}"


def placement(instance):
    text = str(instance.cplx_trans) if instance.is_complex() else str(instance.trans)
    if instance.is_regular_array():
        text += f" array {instance.a} x{instance.na} {instance.b} x{instance.nb}"
    if instance.prop_id:
        text += f" props={sorted(instance.properties().items())}"
    return text


def micron_box(box, dbu):
    return f"({box.left * dbu:.3f} {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f} {box.top * dbu:.3f})"


def difference(before, after):
    """Counts only in before and only in after, for two multisets."""
    return sum((before - after).values()), sum((after - before).values())


# ONE GDS
class Side:
    def __init__(self, label, path, top_name):
        self.label, self.path = label, path
        if not os.path.isfile(path):
            raise CannotRun(f"{path} is missing")
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except Exception as error:
            raise CannotRun(f"cannot read {path}: {str(error).strip().splitlines()[0]}")
        layout = self.layout
        self.top = layout.cell(top_name)
        if self.top is None:
            raise CannotRun(f"{path} has no cell {top_name}")
        self.dbu = layout.dbu
        self.layers = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) in self.layers:
                raise CannotRun(f"{path} holds layer {info.layer}/{info.datatype} twice")
            self.layers[(info.layer, info.datatype)] = index
        top_index = self.top.cell_index()
        self.names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
        self.wiring = {index for index in self.top.each_child_cell()
                       if self.names[index].startswith(VIA_PREFIX) and layout.cell(index).child_cells() == 0}
        # A via cell that another cell places too is also compared as a cell
        top_only = {index for index in self.wiring if set(layout.cell(index).each_parent_cell()) == {top_index}}
        self.cells = {name: index for index, name in self.names.items()
                      if index != top_index and index not in top_only}
        self.other_tops = sorted(cell.name for cell in layout.top_cells() if cell.cell_index() != top_index)

        # SIGNATURES
        # Each cell below the top is hashed from its name less the merge's suffix, its shapes by
        # layer and its instances by their child's hash, so a child that the merge renamed
        # leaves its parents' hashes as they were.
        self.key = {}
        for index in layout.each_cell_bottom_up():
            if index == top_index:
                continue
            cell = layout.cell(index)
            digest = hashlib.sha1(MERGE_SUFFIX.sub("", cell.name).encode())
            for layer, shapes in self.shape_lists(cell).items():
                digest.update(f"\nlayer {layer}\n".encode() + "\n".join(sorted(shapes)).encode())
            instances = sorted(f"{self.key[instance.cell_index]} {placement(instance)}"
                               for instance in cell.each_inst())
            digest.update(b"\ninstances\n" + "\n".join(instances).encode())
            self.key[index] = digest.hexdigest()

        # TOP CELL
        # Shapes and via instances are kept with their boxes, which bound the flat XOR later
        self.own = collections.defaultdict(collections.Counter)
        self.texts = collections.defaultdict(collections.Counter)
        self.boxes = {}
        for layer, index in sorted(self.layers.items()):
            for shape in self.top.shapes(index).each():
                text = shape.to_s()
                self.own[layer][text] += 1
                self.boxes[(layer, text)] = shape.bbox()
                if shape.is_text():
                    self.texts[layer][text] += 1
        self.vias = collections.defaultdict(collections.Counter)
        self.via_layers = collections.defaultdict(set)
        for cell in self.wiring:
            self.via_layers[self.key[cell]] |= set(self.shape_lists(layout.cell(cell)))
        self.instances = []
        for instance in self.top.each_inst():
            where = placement(instance)
            if instance.cell_index in self.wiring:
                key = self.key[instance.cell_index]
                self.vias[key][where] += 1
                self.boxes[(key, where)] = instance.bbox()
            else:
                self.instances.append((instance.cell_index, where))

    def shape_lists(self, cell):
        lists = {}
        for layer, index in sorted(self.layers.items()):
            shapes = cell.shapes(index)
            if not shapes.is_empty():
                lists[layer] = [shape.to_s() for shape in shapes.each()]
        return lists

    def flat(self, layer, window):
        """The top's own shapes and via instances on a layer within a window, and nothing of other cells."""
        index = self.layers.get(layer)
        if index is None:
            return db.Region()
        iterator = self.top.begin_shapes_rec(index)
        iterator.region = window
        iterator.overlapping = True
        iterator.unselect_cells([cell for cell in self.names
                                 if cell != self.top.cell_index() and cell not in self.wiring])
        return db.Region(iterator) & window


# CELLS BELOW THE TOP
def compare_cells(base, eco, faults, lines):
    same, changed, renamed = [], [], []
    identity = {}
    for name in sorted(set(base.cells) & set(eco.cells)):
        identity[eco.cells[name]] = name
        (same if base.key[base.cells[name]] == eco.key[eco.cells[name]] else changed).append(name)

    # The merge adds $<n> to a name that another cell took first, so a cell that is equal
    # in all but that suffix is taken as the same cell.
    left = collections.defaultdict(list)
    for name in sorted(set(base.cells) - set(eco.cells)):
        left[(MERGE_SUFFIX.sub("", name), base.key[base.cells[name]])].append(name)
    eco_only = []
    for name in sorted(set(eco.cells) - set(base.cells)):
        pool = left.get((MERGE_SUFFIX.sub("", name), eco.key[eco.cells[name]]))
        if pool:
            identity[eco.cells[name]] = pool[0]
            renamed.append((pool.pop(0), name))
        else:
            eco_only.append(name)
    base_only = sorted(name for names in left.values() for name in names)

    lines.append(f"cells below the top: {len(base.cells)} in base, {len(eco.cells)} in eco; {len(same)} equal, "
                 f"{len(renamed)} equal under a merge's new name, {len(changed)} changed, {len(base_only)} only in "
                 f"base, {len(eco_only)} only in eco")
    for old, new in renamed[:LISTED]:
        lines.append(f"  renamed by the merge: {old} is {new} in eco")
    changed_layers = set()
    for name in changed:
        detail = cell_detail(base, eco, base.cells[name], eco.cells[name], changed_layers)
        faults.append(f"cell {name} differs: {detail}")
    for name in base_only:
        faults.append(f"cell {name} is only in base")
    for name in eco_only:
        faults.append(f"cell {name} is only in eco")
    for side in (base, eco):
        for name in side.other_tops:
            faults.append(f"cell {name} of {side.label} is a top cell beside {side.top.name}")
    return identity, changed_layers


def cell_detail(base, eco, base_index, eco_index, changed_layers):
    base_cell, eco_cell = base.layout.cell(base_index), eco.layout.cell(eco_index)
    parts = []
    base_shapes, eco_shapes = base.shape_lists(base_cell), eco.shape_lists(eco_cell)
    for layer in sorted(set(base_shapes) | set(eco_shapes)):
        removed, added = difference(collections.Counter(base_shapes.get(layer, [])),
                                    collections.Counter(eco_shapes.get(layer, [])))
        if removed or added:
            changed_layers.add(layer)
            parts.append(f"{layer_name(layer)} {removed} shapes only in base, {added} only in eco")

    def instances(side, cell):
        return collections.Counter(f"{MERGE_SUFFIX.sub('', side.names[instance.cell_index])} {placement(instance)}"
                                   for instance in cell.each_inst())

    removed, added = difference(instances(base, base_cell), instances(eco, eco_cell))
    if removed or added:
        parts.append(f"{removed} instances only in base, {added} only in eco")
    return "; ".join(parts) or "its own shapes and instances are equal, so a cell below it differs"


# TOP CELL INSTANCES
def compare_instances(base, eco, identity, faults, lines):
    base_placed = collections.Counter((base.names[cell], where) for cell, where in base.instances)
    eco_placed = collections.Counter((identity.get(cell, eco.names[cell]), where) for cell, where in eco.instances)
    removed, added = base_placed - eco_placed, eco_placed - base_placed
    lines.append(f"top cell instances of cells: {len(base.instances)} in base, {len(eco.instances)} in eco; "
                 f"{sum(removed.values())} only in base, {sum(added.values())} only in eco")
    lines.append(f"top cell via instances: {sum(sum(c.values()) for c in base.vias.values())} of {len(base.wiring)} "
                 f"via cells in base, {sum(sum(c.values()) for c in eco.vias.values())} of {len(eco.wiring)} in eco")
    for label, extra in (("base", removed), ("eco", added)):
        for count, ((name, where), number) in enumerate(sorted(extra.items())):
            if count == LISTED:
                faults.append(f"... and {sum(extra.values()) - LISTED} more instances only in {label}")
                break
            times = f" ({number} times)" if number > 1 else ""
            faults.append(f"instance of {name} at {where} is only in {label}{times}")


# TOP CELL LAYERS
def compare_layers(base, eco, allowed, changed_layers, faults, lines):
    dbu = base.dbu
    differing, rewritten, equal = [], [], []
    via_changes = {}
    for key in set(base.vias) | set(eco.vias):
        before, after = base.vias.get(key, collections.Counter()), eco.vias.get(key, collections.Counter())
        via_changes[key] = (before - after, after - before)
    empty = collections.Counter()
    for layer in sorted(set(base.layers) | set(eco.layers)):
        before, after = base.own.get(layer, empty), eco.own.get(layer, empty)
        own_removed, own_added = before - after, after - before
        keys = [key for key in via_changes
                if layer in base.via_layers.get(key, ()) or layer in eco.via_layers.get(key, ())]
        text_removed = base.texts[layer] - eco.texts[layer]
        text_added = eco.texts[layer] - base.texts[layer]
        if not (own_removed or own_added or any(via_changes[key][0] or via_changes[key][1] for key in keys)):
            (differing if layer in changed_layers else equal).append((layer, None))
            continue

        # FLAT XOR
        # Both sides are equal outside the shapes and vias that changed, so the XOR is taken
        # within their boxes alone. A whole layer of the top takes seconds to merge.
        changed = [base.boxes[(layer, text)] for text in own_removed]
        changed += [eco.boxes[(layer, text)] for text in own_added]
        for key in keys:
            changed += [base.boxes[(key, where)] for where in via_changes[key][0]]
            changed += [eco.boxes[(key, where)] for where in via_changes[key][1]]
        window = db.Region()
        for box in changed:
            window.insert(box.enlarged(1, 1))
        window.merge()
        xor = (base.flat(layer, window) ^ eco.flat(layer, window)).merged()
        box = xor.bbox()
        for text in text_removed:
            box += base.boxes[(layer, text)]
        for text in text_added:
            box += eco.boxes[(layer, text)]
        own_removed, own_added = sum(own_removed.values()), sum(own_added.values())
        via_removed = sum(sum(via_changes[key][0].values()) for key in keys)
        via_added = sum(sum(via_changes[key][1].values()) for key in keys)
        figures = {"area": xor.area() * dbu * dbu, "polygons": xor.count(), "box": box,
                   "own": (own_removed, own_added), "vias": (via_removed, via_added),
                   "texts": (sum(text_removed.values()), sum(text_added.values())),
                   "shapes": (sum(before.values()), sum(after.values()))}
        if xor.is_empty() and not text_removed and not text_added:
            rewritten.append((layer, figures))
        else:
            differing.append((layer, figures))

    lines.append("")
    lines.append("LAYERS THAT DIFFER")
    if not differing:
        lines.append("none")
    else:
        lines.append(f"{'layer':20s} {'allowed':7s} {'xor um2':>12s} {'xor polys':>9s} {'top shapes':>17s} "
                     f"{'-/+ shapes':>13s} {'-/+ vias':>13s} {'-/+ texts':>9s}  box of the change (um)")
    for layer, figures in differing:
        name, permitted = layer_name(layer), layer[0] in allowed
        if figures is None:
            lines.append(f"{name:20s} {'yes' if permitted else 'no':7s} equal in the top cell, "
                         f"changed in a cell below it")
            continue
        own, vias, texts = figures["own"], figures["vias"], figures["texts"]
        lines.append(f"{name:20s} {'yes' if permitted else 'no':7s} {figures['area']:12.3f} {figures['polygons']:9d} "
                     f"{figures['shapes'][0]:>8d}>{figures['shapes'][1]:<8d} {f'-{own[0]}/+{own[1]}':>13s} "
                     f"{f'-{vias[0]}/+{vias[1]}':>13s} {f'-{texts[0]}/+{texts[1]}':>9s}  "
                     f"{micron_box(figures['box'], dbu)}")
        if not permitted:
            faults.append(f"{name} differs in the top cell, {figures['area']:.3f} um2 of XOR in "
                          f"{micron_box(figures['box'], dbu)}")
    if rewritten:
        lines.append("")
        lines.append("LAYERS WITH THE SAME GEOMETRY, WRITTEN AS OTHER SHAPES")
        for layer, figures in rewritten:
            own, vias = figures["own"], figures["vias"]
            lines.append(f"{layer_name(layer):20s} XOR empty; shapes -{own[0]}/+{own[1]}, vias -{vias[0]}/+{vias[1]}")
    lines.append("")
    lines.append("LAYERS EQUAL")
    lines.append(", ".join(layer_name(layer) for layer, _ in equal) or "none")
    return differing


def main():
    parser = argparse.ArgumentParser(description="Layer by layer compare of a released top GDS and its ECO")
    parser.add_argument("--base", required=True, help="released GDS")
    parser.add_argument("--eco", required=True, help="GDS after the ECO")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow", nargs="+", required=True, help="layers that may differ in the top cell")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    start = time.time()
    lines, faults = [], []

    try:
        unknown = [name for name in args.allow if name not in LAYERS]
        if unknown:
            raise CannotRun(f"unknown layer {', '.join(unknown)} in --allow, "
                            f"which knows {', '.join(sorted(LAYERS))}")
        allowed = {LAYERS[name] for name in args.allow}
        base = Side("base", args.base, args.top)
        eco = Side("eco", args.eco, args.top)
        if abs(base.dbu - eco.dbu) > 1e-12:
            raise CannotRun(f"database units differ: {base.dbu} um in base, {eco.dbu} um in eco")
    except CannotRun as error:
        with open(args.report, "w") as out:
            out.write(f"mask check of {args.eco} against {args.base} could not run: {error}\n")
        sys.exit(f"mask check: FAIL: {error}")

    lines.append(f"mask check of {args.eco} against {args.base}, top cell {args.top}")
    lines.append(f"may differ in the top cell: {', '.join(f'{name} {LAYERS[name]}' for name in args.allow)}, "
                 f"all datatypes")
    lines.append(f"database unit {base.dbu:g} um; {len(base.layers)} layers in base, {len(eco.layers)} in eco")
    lines.append("compared: every cell below the top by a hash of its shapes and instances; the top's instances of "
                 "cells by cell and placement; the top's own shapes, texts and via instances on each layer, and a "
                 "flat XOR of the top's shapes and vias where a layer's differ. File records (dates, library name) "
                 "are not compared.")
    identity, changed_layers = compare_cells(base, eco, faults, lines)
    compare_instances(base, eco, identity, faults, lines)
    differing = compare_layers(base, eco, allowed, changed_layers, faults, lines)

    lines.append("")
    for fault in faults:
        lines.append(f"FAULT {fault}")
    if faults:
        verdict = f"mask check: FAIL: {len(faults)} faults, {len(differing)} layers differ"
    elif differing:
        verdict = (f"mask check: PASS: {len(differing)} layers differ, all of them allowed; cells below the top "
                   f"and the top's instances are equal")
    else:
        verdict = "mask check: PASS: no layer differs"
    lines.append(f"{verdict} ({time.time() - start:.1f} s)")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    for fault in faults[:20]:
        print(f"  {fault}")
    if len(faults) > 20:
        print(f"  ... and {len(faults) - 20} more in {args.report}")
    print(verdict)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
