import argparse
import fnmatch
import re
import sys

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SUPPLY_PINS = {"VDD!": "VDD", "VDDARRAY!": "VDD", "VSS!": "VSS"}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+)(?:\s+([A-Z]+))?", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                rects = []
                layer = None
                for line in pin_body.splitlines():
                    found = re.match(r"\s*LAYER\s+(\S+)", line)
                    if found:
                        layer = found.group(1)
                    found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
                    if found:
                        rects.append((layer, *map(float, found.groups())))
                pins[pin] = {"direction": direction.group(1) if direction else "INPUT",
                             "use": use.group(1) if use else "SIGNAL", "rects": rects}
            cells[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                           "class": kind.group(1), "subclass": kind.group(2) or "", "pins": pins}
    return cells


def statements(text, section):
    body = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.M | re.S)
    if not body:
        return []
    return [part.strip() for part in re.split(r"^\s*-\s", body.group(1), flags=re.M) if part.strip()]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                                 text).groups()]
    components = {}
    for entry in statements(text, "COMPONENTS"):
        words = entry.split()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        components[words[0]] = {"master": words[1],
                                "x": float(place.group(2)) / units if place else None,
                                "y": float(place.group(3)) / units if place else None,
                                "orient": place.group(4) if place else None}
    pins = {}
    for entry in statements(text, "PINS"):
        name = entry.split()[0]
        layers = re.findall(r"\+\s*LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        pins[name] = {"layers": layers, "use": use.group(1) if use else "SIGNAL",
                      "x": float(place.group(1)) / units if place else None,
                      "y": float(place.group(2)) / units if place else None}
    nets = {}
    for entry in statements(text, "NETS"):
        name = entry.split()[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
    vias = {}
    for entry in statements(text, "VIAS"):
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", entry)
        if layers:
            vias[entry.split()[0]] = (layers.group(1), layers.group(2))
    special_vias = []
    for entry in statements(text, "SPECIALNETS"):
        net = entry.split()[0]
        for x, y, via in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)\s*(?=\n|NEW|;)", entry):
            special_vias.append((net, via, float(x) / units, float(y) / units))
    return {"die": die, "components": components, "pins": pins, "nets": nets, "vias": vias,
            "special_vias": special_vias}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--stage", choices=["gplace", "place", "routed"], default="gplace")
    args = parser.parse_args()

    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    cells = read_lef(args.lef)
    design = read_def(args.def_file)
    faults = []
    notes = []

    def need(name):
        if name not in settings:
            sys.exit(f"check_floorplan.py: setting {name} is missing from {' '.join(args.settings)}")
        return settings[name]

    die = design["die"]
    core = [float(v) for v in need("CORE_AREA").split()]
    components = design["components"]
    for name, component in components.items():
        if component["master"] not in cells:
            sys.exit(f"check_floorplan.py: no LEF for {component['master']} ({name})")
        if component["x"] is None:
            faults.append(f"{name} is not placed")

    def box(component):
        cell = cells[component["master"]]
        width, height = cell["width"], cell["height"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    macros = {name: c for name, c in components.items() if cells[c["master"]]["class"] == "BLOCK"}
    logic = {name: c for name, c in components.items()
             if cells[c["master"]]["class"] == "CORE" and cells[c["master"]]["subclass"] != "SPACER"}

    # UTILIZATION
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = sum(cells[c["master"]]["width"] * cells[c["master"]]["height"] for c in logic.values())
    macro_area = sum(cells[c["master"]]["width"] * cells[c["master"]]["height"] for c in macros.values())
    utilization = 100 * (cell_area + macro_area) / core_area
    low, high = (float(v) for v in need(f"UTILIZATION_{args.stage.upper()}").split())
    notes.append(f"utilization {utilization:.1f}% ({cell_area:.0f} um2 of cells, {macro_area:.0f} um2 of macros), "
                 f"window {low:g} to {high:g}")
    if not low <= utilization <= high:
        faults.append(f"utilization {utilization:.1f}% lies outside {low:g} to {high:g}")

    # MACROS
    sram = need("SRAM_MACRO")
    srams = {name: c for name, c in macros.items() if c["master"] == sram}
    if len(srams) != 4:
        faults.append(f"{len(srams)} SRAMs found, expected 4")
    rows = {}
    for name, component in srams.items():
        x0, y0, x1, y1 = box(component)
        if x0 < core[0] or y0 < core[1] or x1 > core[2] or y1 > core[3]:
            faults.append(f"{name} lies outside the core")
        rows.setdefault(round(y0, 3), []).append((x0, x1, name, component["orient"]))
    names = sorted(macros)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = box(macros[first]), box(macros[second])
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                faults.append(f"{first} overlaps {second}")

    # ROWS, ORIENTATIONS AND GAPS
    # The lower row is mirrored (FS in DEF) and the upper one not (N), so all pins face the channel.
    if len(rows) != 2 or any(len(row) != 2 for row in rows.values()):
        faults.append(f"SRAMs are not in two rows of two: {sorted(rows)}")
    else:
        lower, upper = sorted(rows)
        for row_y, orient in ((lower, "FS"), (upper, "N")):
            for x0, x1, name, actual in rows[row_y]:
                if actual != orient:
                    faults.append(f"{name} has orientation {actual}, expected {orient}")
        side_min = float(need("SRAM_SIDE_GAP"))
        middle_min = float(need("SRAM_MIDDLE_GAP"))
        total_min = float(need("SRAM_GAP_TOTAL"))
        for row_y in (lower, upper):
            (wx0, wx1, *_), (ex0, ex1, *_) = sorted(rows[row_y])
            gaps = (wx0 - die[0], ex0 - wx1, die[2] - ex1)
            notes.append(f"row at y {row_y:.2f}: gaps {gaps[0]:.2f}, {gaps[1]:.2f}, {gaps[2]:.2f} um")
            if min(gaps[0], gaps[2]) < side_min or gaps[1] < middle_min or sum(gaps) < total_min:
                faults.append(f"row at y {row_y:.2f}: gaps {gaps[0]:.2f}, {gaps[1]:.2f}, {gaps[2]:.2f} um against "
                              f"{side_min:g} at the sides, {middle_min:g} in the middle and {total_min:g} in all")
        channel = upper - (lower + cells[sram]["height"])
        notes.append(f"channel {channel:.2f} um")

    # KEEP-OUTS
    # No cell lies in a halo above or below an SRAM, nor in the gaps beside and between them.
    halo = float(need("SRAM_HALO"))
    bands = [(b[1] - halo, b[3] + halo) for b in (box(c) for c in srams.values())]
    intruders = []
    for name, component in logic.items():
        if component["x"] is None:
            continue
        x0, y0, x1, y1 = box(component)
        for low_y, high_y in bands:
            if y0 < high_y and low_y < y1:
                intruders.append(name)
                break
    if intruders:
        faults.append(f"{len(intruders)} cells lie in an SRAM row, its halo or its gaps, such as {intruders[0]}")

    # SRAM SUPPLY PINS
    # Each supply pin of an SRAM must have a Metal4 to Metal5 via of its own net on it.
    vias = [(net, x, y) for net, via, x, y in design["special_vias"] if design["vias"].get(via) == ("Metal4", "Metal5")]
    for name, component in srams.items():
        cell = cells[component["master"]]
        for pin, net in SUPPLY_PINS.items():
            if pin not in cell["pins"]:
                faults.append(f"{sram} has no pin {pin}")
            shapes = cell["pins"].get(pin, {"rects": []})["rects"]
            open_shapes = 0
            for layer, rx0, ry0, rx1, ry1 in shapes:
                if component["orient"] == "FS":
                    ry0, ry1 = cell["height"] - ry1, cell["height"] - ry0
                x0, y0 = component["x"] + rx0, component["y"] + ry0
                x1, y1 = component["x"] + rx1, component["y"] + ry1
                if not any(n == net and x0 <= x <= x1 and y0 <= y <= y1 for n, x, y in vias):
                    open_shapes += 1
            if open_shapes:
                faults.append(f"{name}/{pin}: {open_shapes} of {len(shapes)} shapes have no via to the {net} grid")

    # PIN SIDES
    pins = design["pins"]
    north = need("NORTH_PORTS").split()
    zone_width = (die[2] - die[0]) / 4
    last_x = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            if set(pin["layers"]) != {need("SUPPLY_PIN_LAYER")}:
                faults.append(f"supply pin {name} on {pin['layers']}")
            continue
        if pin["x"] is None:
            faults.append(f"pin {name} is not placed")
            continue
        base = name.split("[")[0]
        side = "north" if pin["y"] >= die[3] - 1 else "south" if pin["y"] <= die[1] + 1 else "east or west"
        expected = "north" if base in north else "south"
        if side != expected:
            faults.append(f"pin {name} is on the {side} edge, expected {expected}")
        channel = None
        if base == "ev_valid":
            channel = int(name.split("[")[1].rstrip("]"))
        elif base == "ev_time":
            channel = int(name.split("[")[1].rstrip("]")) // 12
        if channel is not None:
            zone = channel // 8
            if not zone * zone_width <= pin["x"] - die[0] <= (zone + 1) * zone_width:
                faults.append(f"pin {name} is not above zone {zone}")
            last_x.setdefault(channel, []).append(pin["x"])
    spans = [(min(xs), max(xs)) for _, xs in sorted(last_x.items())]
    if any(spans[i][1] > spans[i + 1][0] for i in range(len(spans) - 1)):
        faults.append("event pins are not in channel order from west to east")

    # ROUTING LAYERS
    top_signal = need("MAX_ROUTING_LAYER")
    allowed = METALS[:METALS.index("Metal5") + 1]
    if top_signal not in allowed:
        faults.append(f"MAX_ROUTING_LAYER is {top_signal}, above Metal5")
    for key in ("PIN_LAYERS_NORTH", "PIN_LAYERS_SOUTH"):
        if any(layer not in allowed for layer in need(key).split()):
            faults.append(f"{key} names a layer above Metal5: {settings[key]}")
    for name, pin in pins.items():
        if pin["use"] not in ("POWER", "GROUND") and any(layer not in allowed for layer in pin["layers"]):
            faults.append(f"signal pin {name} on {pin['layers']}")

    # SCAN CHAINS
    faults += check_chains(design, cells, settings, need, notes)

    for note in notes:
        print(note)
    for fault in faults[:50]:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(f"check_floorplan.py: {len(faults)} faults")
    print("check_floorplan.py: floorplan and scan targets met")


def check_chains(design, cells, settings, need, notes):
    faults = []
    components = design["components"]
    nets = design["nets"]
    count = int(need("SCAN_CHAINS"))
    scan_in, scan_out = need("SCAN_IN_PORT"), need("SCAN_OUT_PORT")
    first_stage = need("SYNC_FIRST_STAGE")
    net_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    def pin_info(inst, pin):
        return cells[components[inst]["master"]]["pins"].get(pin, {})

    def is_scan_flop(inst):
        return "SCD" in cells[components[inst]["master"]]["pins"]

    def single_path(inst):
        signal = [p for p, info in cells[components[inst]["master"]]["pins"].items() if info["use"] == "SIGNAL"]
        inputs = [p for p in signal if pin_info(inst, p)["direction"] == "INPUT"]
        outputs = [p for p in signal if pin_info(inst, p)["direction"] == "OUTPUT"]
        return (inputs[0], outputs[0]) if len(inputs) == 1 and len(outputs) == 1 else None

    def next_stops(net, seen):
        stops = []
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                if pin.startswith(scan_out + "["):
                    stops.append(("PIN", pin))
                continue
            if is_scan_flop(inst) and pin == "SCD":
                stops.append((inst, pin))
            elif not is_scan_flop(inst):
                path = single_path(inst)
                if path and pin == path[0] and inst not in seen:
                    seen.add(inst)
                    out_net = net_of.get((inst, path[1]))
                    if out_net:
                        stops += next_stops(out_net, seen)
        return stops

    chained = {}
    lengths = []
    for chain in range(count):
        port = f"{scan_in}[{chain}]"
        net = net_of.get(("PIN", port))
        if net is None:
            faults.append(f"scan input {port} drives nothing")
            continue
        flops = []
        while True:
            stops = next_stops(net, set())
            if len(stops) != 1:
                faults.append(f"chain {chain} forks or stops after {len(flops)} flops ({len(stops)} next stops)")
                break
            inst, pin = stops[0]
            if inst == "PIN":
                if pin != f"{scan_out}[{chain}]":
                    faults.append(f"chain {chain} ends at {pin}")
                break
            if inst in chained or inst in flops:
                faults.append(f"{inst} is in two chains or twice in one")
                break
            flops.append(inst)
            net = net_of.get((inst, "Q"))
            if net is None:
                faults.append(f"{inst}/Q drives nothing")
                break
        for inst in flops:
            chained[inst] = chain
        lengths.append(len(flops))
        if flops and fnmatch.fnmatchcase(flops[-1], first_stage):
            faults.append(f"chain {chain} ends on the synchronizer stage {flops[-1]}")
    scan_flops = [name for name in components if is_scan_flop(name)]
    missing = [name for name in scan_flops if name not in chained]
    if missing:
        faults.append(f"{len(missing)} scan flops are in no chain, such as {missing[0]}")
    for name in scan_flops:
        enable = net_of.get((name, "SCE"))
        if enable is None:
            faults.append(f"{name}/SCE is not connected")
            break
    notes.append(f"scan chains {len(lengths)}: {', '.join(str(n) for n in lengths)} flops")
    return faults


if __name__ == "__main__":
    main()
