#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL_ARCS = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "recovery_rising",
                   "recovery_falling", "removal_rising", "removal_falling", "rising_edge", "falling_edge",
                   "min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}
SUPPLY_USES = {"POWER", "GROUND"}


class Unparsed(Exception):
    pass


def to_dbu(value, units):
    return int(round(float(value) * units))


def pin_side(rect, die):
    x1, y1, x2, y2 = rect
    sides = []
    if y2 >= die[3]:
        sides.append("north")
    if y1 <= die[1]:
        sides.append("south")
    if x1 <= die[0]:
        sides.append("west")
    if x2 >= die[2]:
        sides.append("east")
    return sides or ["core"]


def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name)


# DEF
def orient(x, y, orientation):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orientation]


def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END {name}\b", text, re.M | re.S)
    if not match:
        raise Unparsed(f"{path}: no {name} section")
    return match.group(1)


def read_def(path):
    text = open(path).read()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS DISTANCE MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not (design and units and die):
        raise Unparsed(f"{path}: DESIGN, UNITS or DIEAREA missing")
    units = int(units.group(1))
    points = [tuple(map(int, point)) for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    xs, ys = [point[0] for point in points], [point[1] for point in points]
    die = (min(xs), min(ys), max(xs), max(ys))

    pins = {}
    for entry in section(text, "PINS", path).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        head = re.match(r"- (\S+) \+ NET (\S+)", entry)
        if not head:
            raise Unparsed(f"{path}: unreadable pin entry: {entry[:120]}")
        name = head.group(1)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        for word in ("POLYGON", "VIA"):
            if re.search(rf"\+ {word}\b", entry):
                raise Unparsed(f"{path}: pin {name} has a {word}, which this script does not read")
        ports = entry.split("+ PORT")[1:] if "+ PORT" in entry else [entry]
        rects = []
        for port in ports:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            shapes = re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not place or not shapes:
                raise Unparsed(f"{path}: pin {name} has a port without a placement or a shape")
            origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *corners in shapes:
                x1, y1 = orient(int(corners[0]), int(corners[1]), orientation)
                x2, y2 = orient(int(corners[2]), int(corners[3]), orientation)
                rects.append((layer, (origin_x + min(x1, x2), origin_y + min(y1, y2),
                                      origin_x + max(x1, x2), origin_y + max(y1, y2))))
        pins[name] = {"direction": direction.group(1) if direction else "",
                      "use": use.group(1) if use else "SIGNAL", "rects": rects}

    # Layers that carry wires, so that the abstract must close them
    wired = set()
    for name in ("SPECIALNETS", "NETS"):
        wired.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+)\s+(\w+)\s+\d*\s*(?:\+|\()",
                                section(text, name, path)))
    return {"design": design.group(1), "units": units, "die": die, "pins": pins, "wired": wired}


# LEF
def read_lef(path, units):
    text = re.sub(r"#[^\n]*", "", open(path).read())
    macro = re.search(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        raise Unparsed(f"{path}: no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise Unparsed(f"{path}: no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, block = pin.group(1), pin.group(2)
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", block, re.M)
        use = re.search(r"^\s*USE\s+(\w+)", block, re.M)
        rects = []
        for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", block, re.M | re.S):
            layer = None
            for statement in port.split(";"):
                words = statement.split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and layer and len(words) == 5:
                    x1, y1, x2, y2 = (to_dbu(word, units) for word in words[1:])
                    rects.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                else:
                    raise Unparsed(f"{path}: pin {name}: unread statement '{' '.join(words)}'")
        pins[name] = {"direction": direction.group(1) if direction else "",
                      "use": use.group(1) if use else "SIGNAL", "rects": rects}
    obstructed = set()
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if obs:
        obstructed = set(re.findall(r"^\s*LAYER\s+(\S+)", obs.group(1), re.M))
    return {"macro": macro.group(1), "size": (to_dbu(size.group(1), units), to_dbu(size.group(2), units)),
            "pins": pins, "obstructed": obstructed}


# LIBERTY
TOKEN = re.compile(r'\s*(?:(?P<open>[\w.]+)\s*\((?P<gargs>[^)]*)\)\s*\{'
                   r'|(?P<close>\})'
                   r'|(?P<simple>[\w.]+)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)\s*;'
                   r'|(?P<complex>[\w.]+)\s*\((?P<cargs>[^)]*)\)\s*;?)', re.S)


def read_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = {"kind": "root", "name": "", "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Unparsed(f"{path}:{line}: unreadable: {text[position:position + 60]!r}")
        position = match.end()
        if match.group("open"):
            group = {"kind": match.group("open"), "name": match.group("gargs").strip().strip('"'),
                     "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group("close"):
            if len(stack) == 1:
                raise Unparsed(f"{path}: unbalanced braces")
            stack.pop()
        elif match.group("simple"):
            stack[-1]["attrs"][match.group("simple")] = match.group("value").strip('"')
    if len(stack) != 1:
        raise Unparsed(f"{path}: unclosed group {stack[-1]['kind']}")

    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    cells = [group for library in libraries for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1:
        raise Unparsed(f"{path}: {len(cells)} cells, one expected")
    cell = cells[0]
    pins = {}
    supplies = {group["name"] for group in cell["groups"] if group["kind"] == "pg_pin"}

    def add_pin(group, inherited):
        attrs = dict(inherited, **group["attrs"])
        arcs = set()
        for timing in group["groups"]:
            if timing["kind"] == "timing":
                arcs.add((timing["attrs"].get("related_pin", ""), timing["attrs"].get("timing_type", "combinational")))
        pins[group["name"]] = {"direction": attrs.get("direction", ""), "clock": attrs.get("clock") == "true",
                               "arcs": arcs}

    for group in cell["groups"]:
        if group["kind"] == "pin":
            add_pin(group, {})
        elif group["kind"] == "bus":
            members = [member for member in group["groups"] if member["kind"] == "pin"]
            if not members:
                raise Unparsed(f"{path}: bus {group['name']} has no pin groups")
            for member in members:
                add_pin(member, {"direction": group["attrs"].get("direction", "")})
    return {"cell": cell["name"], "pins": pins, "supplies": supplies}


# VERILOG
def read_ports(path, module):
    text = open(path).read()
    match = re.search(rf"^\s*module\s+{re.escape(module)}\s*\((.*?)^\s*endmodule", text, re.M | re.S)
    if not match:
        raise Unparsed(f"{path}: no module {module}")
    ports = {}
    for kind, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", match.group(1), re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    return ports


def read_clocks(path):
    clocks = set()
    for line in open(path):
        if line.lstrip().startswith("create_clock"):
            found = re.search(r"\[get_ports\s+\{?\s*([^\]\}]+?)\s*\}?\s*\]", line)
            if not found:
                raise Unparsed(f"{path}: create_clock without a port: {line.strip()}")
            clocks.update(found.group(1).split())
    return clocks


# CHECKS
def compare_sets(label, expected, found, faults, limit=8):
    missing = sorted(expected - found)
    extra = sorted(found - expected)
    if missing:
        faults.append(f"{label}: {len(missing)} missing, such as {' '.join(missing[:limit])}")
    if extra:
        faults.append(f"{label}: {len(extra)} not expected, such as {' '.join(extra[:limit])}")


def check_lef_def(lef, layout, faults, notes):
    units = layout["units"]
    die = layout["die"]
    if lef["macro"] != layout["design"]:
        faults.append(f"LEF macro {lef['macro']} against DEF design {layout['design']}")
    width, height = die[2] - die[0], die[3] - die[1]
    if lef["size"] != (width, height):
        faults.append(f"LEF size {lef['size'][0] / units} x {lef['size'][1] / units} um against the DEF die "
                      f"{width / units} x {height / units} um")
    compare_sets("LEF pins against DEF pins", set(layout["pins"]), set(lef["pins"]), faults)

    box = (0, 0, width, height)
    moved, layers, sides, kinds = [], [], [], []
    summary = defaultdict(lambda: {"count": 0, "direction": set(), "sides": set(), "layers": set()})
    for name in sorted(set(lef["pins"]) & set(layout["pins"])):
        lef_pin, def_pin = lef["pins"][name], layout["pins"][name]
        if not lef_pin["rects"] or not def_pin["rects"]:
            faults.append(f"pin {name} has no shape in the {'LEF' if not lef_pin['rects'] else 'DEF'}")
            continue
        if lef_pin["direction"] != def_pin["direction"] or lef_pin["use"] != def_pin["use"]:
            kinds.append(f"{name} ({lef_pin['direction']} {lef_pin['use']} against {def_pin['direction']} {def_pin['use']})")
        def_rects = {(layer, (x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1]))
                     for layer, (x1, y1, x2, y2) in def_pin["rects"]}
        lef_rects = set(lef_pin["rects"])
        lef_layers = {layer for layer, _ in lef_rects}
        def_layers = {layer for layer, _ in def_rects}
        lef_sides = {side for _, rect in lef_rects for side in pin_side(rect, box)}
        def_sides = {side for _, rect in def_rects for side in pin_side(rect, box)}
        if lef_layers != def_layers:
            layers.append(f"{name} ({' '.join(sorted(lef_layers))} against {' '.join(sorted(def_layers))})")
        if lef_sides != def_sides:
            sides.append(f"{name} ({' '.join(sorted(lef_sides))} against {' '.join(sorted(def_sides))})")
        if lef_rects != def_rects and lef_layers == def_layers and lef_sides == def_sides:
            moved.append(name)
        row = summary[bus_name(name)]
        row["count"] += 1
        row["direction"].add(def_pin["direction"] if def_pin["use"] not in SUPPLY_USES else def_pin["use"])
        row["sides"].update(def_sides)
        row["layers"].update(def_layers)
    for label, names in (("direction or use differs", kinds), ("layers differ", layers),
                         ("sides differ", sides), ("shapes differ", moved)):
        if names:
            faults.append(f"LEF against DEF, {label} on {len(names)} pins: {', '.join(names[:6])}")

    supplies = {name for name, pin in lef["pins"].items() if pin["use"] in SUPPLY_USES}
    if not supplies:
        faults.append("the LEF has no supply pin")
    if not lef["obstructed"]:
        faults.append("the LEF has no obstruction")
    open_layers = layout["wired"] - lef["obstructed"]
    if open_layers:
        faults.append(f"the DEF has wires on {' '.join(sorted(open_layers))}, which the LEF does not obstruct")
    notes.append(f"LEF against DEF: {len(lef['pins'])} pins ({len(supplies)} supply), "
                 f"obstructions on {' '.join(sorted(lef['obstructed']))}, wires in the DEF on "
                 f"{' '.join(sorted(layout['wired']))}")
    return summary, supplies


def check_liberty(corner, liberty, module, ports, clocks, supplies, faults, notes):
    if liberty["cell"] != module:
        faults.append(f"{corner} Liberty: cell {liberty['cell']} against module {module}")
    compare_sets(f"{corner} Liberty pins against netlist ports", set(ports), set(liberty["pins"]), faults)
    wrong = [f"{name} ({pin['direction']} against {ports[name]})" for name, pin in sorted(liberty["pins"].items())
             if name in ports and pin["direction"] != ports[name]]
    if wrong:
        faults.append(f"{corner} Liberty: direction differs on {len(wrong)} pins: {', '.join(wrong[:6])}")
    compare_sets(f"{corner} Liberty clock pins against the SDC's clock ports", clocks,
                 {name for name, pin in liberty["pins"].items() if pin["clock"]}, faults)
    compare_sets(f"{corner} Liberty supply pins against the LEF's", supplies, liberty["supplies"], faults)
    unclocked = sorted({f"{name} ({related or 'none'} {kind})" for name, pin in liberty["pins"].items()
                        for related, kind in pin["arcs"]
                        if kind in SEQUENTIAL_ARCS and related and related not in clocks})
    if unclocked:
        faults.append(f"{corner} Liberty: {len(unclocked)} sequential arcs relate to a pin that is no clock: "
                      f"{', '.join(unclocked[:6])}")
    untimed = sorted(name for name, pin in liberty["pins"].items() if not pin["arcs"])
    arcs = sum(len(pin["arcs"]) for pin in liberty["pins"].values())
    notes.append(f"{corner} Liberty: {len(liberty['pins'])} pins, {arcs} timing groups by pin, related pin and "
                 f"type; no timing group on {len(untimed)}: {' '.join(untimed[:12])}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lib", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists whose signal ports must agree")
    parser.add_argument("--pg-netlist", help="power-aware netlist, whose supply ports must match the LEF's")
    parser.add_argument("--sdc", required=True, help="constraints whose create_clock ports are the clock pins")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    faults, notes = [], []
    try:
        layout = read_def(args.layout)
        lef = read_lef(args.lef, layout["units"])
        module = layout["design"]
        netlists = {path: read_ports(path, module) for path in args.netlist}
        clocks = read_clocks(args.sdc)
        corners = {}
        for item in args.lib:
            corner, _, path = item.partition("=")
            if not path:
                raise Unparsed(f"--lib wants CORNER=FILE, not {item}")
            corners[corner] = read_liberty(path)
        pg_ports = read_ports(args.pg_netlist, module) if args.pg_netlist else None
    except (Unparsed, OSError) as error:
        print(f"FAIL {error}")
        with open(args.report, "w") as report:
            report.write(f"FAIL {error}\nVIEWS FAIL\n")
        sys.exit(f"check_views.py: {error}")

    # Nothing parsed is a failure, not a pass
    counts = {args.layout: len(layout["pins"]), args.lef: len(lef["pins"]), args.sdc: len(clocks)}
    counts.update({path: len(ports) for path, ports in netlists.items()})
    counts.update({path: len(corners[corner]["pins"]) for corner, path in
                   (item.partition("=")[::2] for item in args.lib)})
    for path, count in counts.items():
        if not count:
            faults.append(f"nothing parsed from {path}")

    summary, supplies = check_lef_def(lef, layout, faults, notes)

    signal_pins = {name for name, pin in layout["pins"].items() if pin["use"] not in SUPPLY_USES}
    ports = netlists[args.netlist[0]]
    for path, found in netlists.items():
        compare_sets(f"ports of {path} against the DEF's signal pins", signal_pins, set(found), faults)
        if found != ports:
            differ = sorted(name for name in set(found) & set(ports) if found[name] != ports[name])
            if differ:
                faults.append(f"{path}: directions differ from {args.netlist[0]} on {' '.join(differ[:6])}")
    if pg_ports is not None:
        compare_sets(f"supply ports of {args.pg_netlist} against the LEF's supply pins", supplies,
                     set(pg_ports) - set(ports), faults)
    compare_sets("SDC clock ports against the netlist's ports", clocks, clocks & set(ports), faults)

    for corner, liberty in corners.items():
        check_liberty(corner, liberty, module, ports, clocks, supplies, faults, notes)
    first = next(iter(corners))
    for corner, liberty in corners.items():
        if corner != first:
            compare_sets(f"{corner} Liberty timing groups against the {first} corner's",
                         {(name, *arc) for name, pin in corners[first]["pins"].items() for arc in pin["arcs"]},
                         {(name, *arc) for name, pin in liberty["pins"].items() for arc in pin["arcs"]}, faults)

    # REPORT
    lines = [f"views of {module}", ""]
    lines += notes + ["", f"{'pins':24} {'count':>5}  {'direction':10} {'sides':14} layers"]
    for name, row in sorted(summary.items(), key=lambda item: (sorted(item[1]["sides"]), item[0])):
        lines.append(f"{name:24} {row['count']:5}  {' '.join(sorted(row['direction'])):10} "
                     f"{' '.join(sorted(row['sides'])):14} {' '.join(sorted(row['layers']))}")
    lines += [""] + [f"FAIL {fault}" for fault in faults]
    lines.append("VIEWS FAIL" if faults else "VIEWS PASS")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(f"check_views.py: {module}: {len(faults)} mismatches, see {args.report}")
    print(f"check_views.py: {module}: LEF, DEF, Liberty at {' '.join(corners)} and netlists agree")


if __name__ == "__main__":
    main()
