import argparse
import collections
import math
import os
import re
import sys

# numpy's BLAS starts a thread a core when it loads, and the check needs none of them
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
import numpy  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_lef, statements  # noqa: E402

# SPARE CONVENTIONS
SPARE_INSTANCE = re.compile(r"spare_([cg]\d{2,})_(\w+)$")
SPARE_NET = re.compile(r"spare_([cg]\d{2,})_\S+$")
TIE_ROLE = re.compile(r"tie\d+$")
TIE_MASTER = "sg13g2_tielo"
TIE_FANOUT = 8
GATE_MIX = {
    "inv0": "sg13g2_inv_1", "inv1": "sg13g2_inv_1",
    "nand0": "sg13g2_nand2_1", "nand1": "sg13g2_nand2_1",
    "nor0": "sg13g2_nor2_1", "nor1": "sg13g2_nor2_1",
    "a21oi": "sg13g2_a21oi_1", "o21ai": "sg13g2_o21ai_1",
    "mux": "sg13g2_mux2_1", "xor": "sg13g2_xor2_1", "buf": "sg13g2_buf_2",
}
FLOP_MIX = {"flop0": "sg13g2_sdfrbpq_1", "flop1": "sg13g2_sdfrbpq_1"}

# REGISTERS AND CLOCK TREE CELLS
# The delay cells share the latches' prefix, so they are taken out by name.
REGISTER = re.compile(r"sg13g2_(sdf|df|dl)")
DELAY_CELL = re.compile(r"sg13g2_dlygate")
REGISTER_CLOCK_PINS = ("CLK", "GATE", "GATE_N")
TREE_INPUTS = [
    (re.compile(r"sg13g2_(buf|inv)_\d+$"), ("A",)),
    (re.compile(r"sg13g2_(slgcp|lgcp)_\d+$"), ("CLK",)),
    (re.compile(r"sg13g2_mux2_\d+$"), ("A0", "A1")),
]
PARENT_FANOUT = 8  # the library's fanout limit
SNAP_REACH = 20.0  # um: a point inside an obstacle moves at most this far to a free raster cell


def fail(message):
    sys.stdout.flush()
    sys.exit(f"spare check: FAIL: {message}")


def tree_inputs(master):
    for pattern, pins in TREE_INPUTS:
        if pattern.match(master):
            return pins
    return ()


# LAYOUT READER
# The DEF reader of the floorplan check keeps no net use and no declared counts, so the
# sections are read here with its statement splitter.
def read_layout(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        fail(f"{path} has no units or die area")
    units = float(units.group(1))
    layout = {"die": [float(value) / units for value in die.groups()], "components": {}, "ports": {},
              "nets": {}, "use": {}}

    def section(name):
        declared = re.search(rf"^{name}\s+(\d+)\s*;", text, re.M)
        entries = statements(text, name)
        if declared is None or int(declared.group(1)) != len(entries):
            fail(f"{path}: {len(entries)} {name.lower()} read, "
                 f"{declared.group(1) if declared else 'none'} declared")
        return entries

    for entry in section("COMPONENTS"):
        words = entry.split()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        if len(words) < 2:
            fail(f"{path}: cannot read component '{entry[:60]}'")
        layout["components"][words[0]] = {
            "master": words[1],
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None}
    for entry in section("PINS"):
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layout["ports"][entry.split()[0]] = (float(place.group(1)) / units, float(place.group(2)) / units) if place else None
    for entry in section("NETS"):
        name = entry.split()[0]
        layout["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        layout["use"][name] = use.group(1) if use else "SIGNAL"
    return layout


# SPARE MAP READER
def read_map(path):
    if not os.path.isfile(path):
        fail(f"spare map {path} is missing")
    spare_map = {"pitch": None, "regions": [], "excludes": [], "parent_reach": None, "clusters": None,
                 "clock_cell": None}
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        key, values = words[0], words[1:]
        try:
            if key in ("pitch", "parent_reach") and len(values) == 1:
                if spare_map[key] is not None:
                    raise ValueError
                spare_map[key] = float(values[0])
            elif key == "region" and len(values) == 7 and values[1] in ("full", "gates", "none"):
                box = [float(value) for value in values[2:6]]
                if box[0] >= box[2] or box[1] >= box[3] or any(r["name"] == values[0] for r in spare_map["regions"]):
                    raise ValueError
                spare_map["regions"].append({"name": values[0], "kind": values[1], "box": box,
                                             "reach": float(values[6])})
            elif key == "exclude" and len(values) == 4:
                box = [float(value) for value in values]
                if box[0] >= box[2] or box[1] >= box[3]:
                    raise ValueError
                spare_map["excludes"].append(box)
            elif key == "clock_cell" and len(values) == 1 and spare_map["clock_cell"] is None:
                spare_map["clock_cell"] = values[0]
            elif key == "clusters" and len(values) == 2 and spare_map["clusters"] is None:
                spare_map["clusters"] = (int(values[0]), int(values[1]))
            else:
                raise ValueError
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
    for key in ("pitch", "parent_reach", "clusters", "clock_cell"):
        if spare_map[key] is None:
            fail(f"{path} has no {key} line")
    if not spare_map["regions"]:
        fail(f"{path} has no region")
    return spare_map


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# GEOMETRY
def oriented(component, cell, px, py):
    """A point of a cell's LEF frame in the layout's frame."""
    w, h = cell["width"], cell["height"]
    orient = component["orient"]
    if orient == "N":
        x, y = px, py
    elif orient == "S":
        x, y = w - px, h - py
    elif orient == "FN":
        x, y = w - px, py
    elif orient == "FS":
        x, y = px, h - py
    else:
        fail(f"orientation {orient} of a {component['master']} is not handled")
    return component["x"] + x, component["y"] + y


class Layout:
    def __init__(self, layout, cells):
        self.components = layout["components"]
        self.ports = layout["ports"]
        self.nets = layout["nets"]
        self.use = layout["use"]
        self.die = layout["die"]
        self.cells = cells
        self.net_of = {}
        for net, pins in self.nets.items():
            for pin in pins:
                self.net_of[pin] = net

    def cell(self, name):
        component = self.components[name]
        cell = self.cells.get(component["master"])
        if cell is None:
            fail(f"no LEF for {component['master']} ({name})")
        if component["x"] is None:
            fail(f"{name} is not placed")
        return component, cell

    def centre(self, name):
        component, cell = self.cell(name)
        return oriented(component, cell, cell["width"] / 2, cell["height"] / 2)

    def box(self, name):
        component, cell = self.cell(name)
        if component["orient"] not in ("N", "S", "FN", "FS"):
            fail(f"{name} is turned {component['orient']}, which is not handled")
        return (component["x"], component["y"], component["x"] + cell["width"], component["y"] + cell["height"])

    def pin_point(self, name, pin):
        if name == "PIN":
            point = self.ports.get(pin)
            if point is None:
                fail(f"port {pin} is not placed")
            return point
        component, cell = self.cell(name)
        rects = cell["pins"].get(pin, {}).get("rects")
        if not rects:
            fail(f"pin {pin} of {component['master']} has no shape in the LEF")
        _, x0, y0, x1, y1 = rects[0]
        return oriented(component, cell, (x0 + x1) / 2, (y0 + y1) / 2)

    def direction(self, name, pin):
        if name == "PIN":
            return "PORT"
        _, cell = self.cell(name)
        info = cell["pins"].get(pin)
        if info is None:
            fail(f"{self.components[name]['master']} has no pin {pin} ({name})")
        return info["direction"]

    def signal_pins(self, master):
        cell = self.cells.get(master)
        if cell is None:
            fail(f"no LEF for {master}")
        return {pin: info["direction"] for pin, info in cell["pins"].items() if info["use"] not in ("POWER", "GROUND")}


# RASTER
# Distances are Manhattan paths between raster cell centres around the macro bodies. The
# raster has a blocked border, so a step from a free cell never leaves the array.
class Raster:
    def __init__(self, die, step, obstacles):
        self.x0, self.y0 = die[0], die[1]
        self.step = step
        self.columns = math.ceil((die[2] - die[0]) / step)
        self.rows = math.ceil((die[3] - die[1]) / step)
        self.width = self.columns + 2
        free = numpy.zeros((self.rows + 2, self.width), bool)
        free[1:-1, 1:-1] = True
        xs = self.x0 + (numpy.arange(self.columns) + 0.5) * step
        ys = self.y0 + (numpy.arange(self.rows) + 0.5) * step
        for x0, y0, x1, y1 in obstacles:
            columns = numpy.nonzero((xs > x0) & (xs < x1))[0] + 1
            rows = numpy.nonzero((ys > y0) & (ys < y1))[0] + 1
            free[numpy.ix_(rows, columns)] = False
        self.free = free.ravel()
        self.blocked_share = 1 - self.free.sum() / (self.rows * self.columns)

    def index(self, x, y):
        """The free raster cell nearest a point, or None inside an obstacle."""
        column = min(max(int((x - self.x0) / self.step), 0), self.columns - 1) + 1
        row = min(max(int((y - self.y0) / self.step), 0), self.rows - 1) + 1
        for ring in range(int(SNAP_REACH / self.step) + 1):
            for dr in range(-ring, ring + 1):
                for dc in {ring - abs(dr), abs(dr) - ring}:
                    r, c = row + dr, column + dc
                    if 0 < r <= self.rows and 0 < c <= self.columns and self.free[r * self.width + c]:
                        return r * self.width + c
        return None

    def spread(self, sources, targets=None, limit=None):
        """Steps from the nearest source to every cell, and which source that is (-1: not reached).
        Stops once every target is reached or after limit steps."""
        size = self.free.size
        steps = numpy.full(size, -1, numpy.int32)
        owner = numpy.full(size, -1, numpy.int32)
        frontier = []
        for label, index in enumerate(sources):
            if steps[index] < 0:
                steps[index] = 0
                owner[index] = label
                frontier.append(index)
        frontier = numpy.array(frontier, numpy.int64)
        offsets = numpy.array([1, -1, self.width, -self.width], numpy.int64)
        targets = numpy.array(sorted(set(targets)), numpy.int64) if targets is not None else None
        count = 0
        while frontier.size and (limit is None or count < limit):
            if targets is not None and (steps[targets] >= 0).all():
                break
            count += 1
            reached = (frontier[:, None] + offsets[None, :]).ravel()
            parents = numpy.repeat(frontier, 4)
            keep = self.free[reached] & (steps[reached] < 0)
            reached, first = numpy.unique(reached[keep], return_index=True)
            steps[reached] = count
            owner[reached] = owner[parents[keep][first]]
            frontier = reached
        return steps, owner


# CLUSTERS
def find_clusters(layout, faults):
    clusters = collections.defaultdict(dict)
    for name in layout.components:
        if not name.startswith("spare_"):
            continue
        match = SPARE_INSTANCE.match(name)
        if not match:
            faults.append(f"{name} does not follow spare_<id>_<role>")
            continue
        clusters[match.group(1)][match.group(2)] = name
    return clusters


def expected_mix(cluster_id, clock_cell):
    mix = dict(GATE_MIX)
    if cluster_id.startswith("c"):
        mix.update(FLOP_MIX)
        mix["clock"] = clock_cell
    return mix


def check_mix(layout, clusters, clock_cell, faults):
    for cluster_id, roles in sorted(clusters.items()):
        mix = expected_mix(cluster_id, clock_cell)
        for role, master in mix.items():
            if role not in roles:
                faults.append(f"cluster {cluster_id} lacks {role} ({master})")
            elif layout.components[roles[role]]["master"] != master:
                faults.append(f"{roles[role]} is a {layout.components[roles[role]]['master']}, not a {master}")
        ties = [role for role in roles if TIE_ROLE.match(role)]
        for role in sorted(set(roles) - set(mix) - set(ties)):
            faults.append(f"cluster {cluster_id} has a role {role} that its mix lacks ({roles[role]})")
        for role in ties:
            if layout.components[roles[role]]["master"] != TIE_MASTER:
                faults.append(f"{roles[role]} is a {layout.components[roles[role]]['master']}, not a {TIE_MASTER}")
        inputs = sum(1 for master in mix.values()
                     for direction in layout.signal_pins(master).values() if direction == "INPUT")
        needed = math.ceil(inputs / TIE_FANOUT)
        if len(ties) != needed:
            faults.append(f"cluster {cluster_id} has {len(ties)} tie cells for {inputs} inputs, not {needed}")


def check_nets(layout, clusters, faults, exempt):
    owner = {}
    for cluster_id, roles in clusters.items():
        for role, name in roles.items():
            owner[name] = (cluster_id, role)
    tie_nets = collections.Counter()
    # A tie whose loads all went to used spares is left with none
    rewired_clusters = {owner[name][0] for name in exempt}

    # PINS OF EVERY SPARE
    for name, (cluster_id, role) in sorted(owner.items()):
        if name in exempt:
            continue
        tie = TIE_ROLE.match(role)
        for pin, direction in sorted(layout.signal_pins(layout.components[name]["master"]).items()):
            net = layout.net_of.get((name, pin))
            others = [other for other in layout.nets[net] if other != (name, pin)] if net else []
            if direction == "OUTPUT" and tie:
                if not others and cluster_id not in rewired_clusters:
                    faults.append(f"{name}/{pin} drives no load")
                continue
            if direction == "OUTPUT":
                if others:
                    faults.append(f"{name}/{pin} drives net {net} with {len(others)} other pins, "
                                  f"such as {'/'.join(others[0])}")
                continue
            if net is None:
                faults.append(f"{name}/{pin} is not connected")
                continue
            drivers = [other for other in others if layout.direction(*other) == "OUTPUT"]
            tie_drivers = [other for other in drivers if other[0] in owner and TIE_ROLE.match(owner[other[0]][1])]
            if len(drivers) != 1 or len(tie_drivers) != 1:
                faults.append(f"{name}/{pin} is on net {net}, which no single tie cell drives")
            elif owner[tie_drivers[0][0]][0] != cluster_id:
                faults.append(f"{name}/{pin} is tied by {tie_drivers[0][0]} of cluster {owner[tie_drivers[0][0]][0]}")
            else:
                tie_nets[net] += 1

    # NETS THAT TOUCH A SPARE
    # Nets of the used spares are the design's and are not judged here
    for net, pins in layout.nets.items():
        spare_pins = [pin for pin in pins if pin[0] in owner and pin[0] not in exempt]
        if not spare_pins:
            continue
        strangers = [pin for pin in pins if pin[0] not in owner]
        if strangers:
            faults.append(f"net {net} joins spare pin {'/'.join(spare_pins[0])} with {len(strangers)} "
                          f"non-spare pins, such as {'/'.join(strangers[0])}")
            continue
        if any(pin[0] in exempt for pin in pins) and not any(TIE_ROLE.match(owner[inst][1]) for inst, _ in spare_pins):
            continue
        ids = {owner[inst][0] for inst, _ in spare_pins}
        match = SPARE_NET.match(net)
        if len(ids) == 1 and (not match or match.group(1) not in ids):
            faults.append(f"net {net} of cluster {ids.pop()} is not named spare_<id>_...")
        drivers = [pin for pin in spare_pins if TIE_ROLE.match(owner[pin[0]][1])
                   and layout.direction(*pin) == "OUTPUT"]
        if drivers:
            loads = len(pins) - len(drivers)
            if len(drivers) > 1:
                faults.append(f"tie net {net} has {len(drivers)} tie cells")
            if loads > TIE_FANOUT:
                faults.append(f"tie net {net} has {loads} loads, over {TIE_FANOUT}")
            if len(ids) > 1:
                faults.append(f"tie net {net} reaches clusters {', '.join(sorted(ids))}")
    return tie_nets


# USED SPARES
# A spare is used once the change has rewired it: an output that drives a pin, or an input on a
# net that no spare tie drives. A tie is used when its net reaches a pin of the design. An
# input left open or moved to another cluster's tie is a fault of its own, not a use.
def find_used(layout, clusters):
    owner = {name: role for roles in clusters.values() for role, name in roles.items()}

    def tie_driven(net):
        drivers = [pin for pin in layout.nets[net] if pin[0] != "PIN" and layout.direction(*pin) == "OUTPUT"]
        return len(drivers) == 1 and drivers[0][0] in owner and TIE_ROLE.match(owner[drivers[0][0]])

    used = set()
    for name, role in owner.items():
        for pin, direction in layout.signal_pins(layout.components[name]["master"]).items():
            net = layout.net_of.get((name, pin))
            if net is None:
                continue
            others = [other for other in layout.nets[net] if other != (name, pin)]
            if TIE_ROLE.match(role):
                rewired = any(other[0] not in owner for other in others)
            elif direction == "OUTPUT":
                rewired = bool(others)
            else:
                rewired = not tie_driven(net)
            if rewired:
                used.add(name)
    return used


def read_expected(args):
    """The spares that the change means to use, or None when it names none."""
    if args.expect_used is None and args.expect_used_file is None:
        return None
    names = list(args.expect_used or [])
    if args.expect_used_file:
        if not os.path.isfile(args.expect_used_file):
            fail(f"{args.expect_used_file} is missing")
        for line in open(args.expect_used_file):
            names += line.split("#", 1)[0].split()
    for name in names:
        if not SPARE_INSTANCE.match(name):
            fail(f"expected used spare {name} does not follow spare_<id>_<role>")
    return set(names)


# CLOCK DOMAINS
# Each domain is walked forward from its port through buffers, inverters, clock gates and
# muxes. Where two domains meet at a mux, only those on its A0 input go on, which is the
# functional input of every test clock mux in the design.
def walk_domains(layout, ports, skip):
    blocked = set()
    while True:
        domains, arrivals = {}, collections.defaultdict(lambda: collections.defaultdict(set))
        for port in ports:
            start = layout.net_of.get(("PIN", port))
            if start is None:
                fail(f"clock port {port} drives no net")
            nets, stack = set(), [start]
            while stack:
                net = stack.pop()
                if net in nets:
                    continue
                nets.add(net)
                for name, pin in layout.nets[net]:
                    if name == "PIN" or name in skip:
                        continue
                    master = layout.components[name]["master"]
                    if pin not in tree_inputs(master):
                        continue
                    if master.startswith("sg13g2_mux"):
                        arrivals[name][port].add(pin)
                    if (name, port) in blocked:
                        continue
                    for out, direction in layout.signal_pins(master).items():
                        if direction == "OUTPUT" and (name, out) in layout.net_of:
                            stack.append(layout.net_of[(name, out)])
            domains[port] = nets
        before = len(blocked)
        for mux, by_port in arrivals.items():
            if len(by_port) > 1:
                functional = {port for port, pins in by_port.items() if "A0" in pins}
                if functional:
                    blocked |= {(mux, port) for port in by_port if port not in functional}
        if len(blocked) == before:
            return domains, sorted(blocked)


def parent_nets(layout, nets, skip):
    """Clock nets of a domain that a tree cell drives, that feed another tree cell and have room."""
    parents = {}
    for net in nets:
        if layout.use.get(net) != "CLOCK":
            continue
        pins = layout.nets[net]
        drivers = [pin for pin in pins if pin[0] != "PIN" and layout.direction(*pin) == "OUTPUT"]
        if len(drivers) != 1 or drivers[0][0] in skip or not tree_inputs(layout.components[drivers[0][0]]["master"]):
            continue
        loads = [pin for pin in pins if pin != drivers[0]]
        if len(loads) >= PARENT_FANOUT:
            continue
        if any(name != "PIN" and name not in skip and pin in tree_inputs(layout.components[name]["master"])
               for name, pin in loads):
            parents[net] = len(loads)
    return parents


# THE CHECK
class Check:
    def __init__(self, args):
        for path in args.lef:
            if not os.path.isfile(path):
                fail(f"{path} is missing")
        self.args = args
        self.map = read_map(args.map_file)
        # The map names the clock cell that the stage put in, and an option may only repeat it
        if args.clock_cell and args.clock_cell != self.map["clock_cell"]:
            fail(f"--clock-cell {args.clock_cell} differs from the map's {self.map['clock_cell']}")
        args.clock_cell = self.map["clock_cell"]
        self.expected = read_expected(args)
        self.layout = Layout(read_layout(args.def_file), read_lef(args.lef))
        self.faults = []
        self.lines = []

    def report(self, line="", echo=True):
        self.lines.append(line)
        if echo:
            print(line)

    def region_of(self, x, y):
        return next((region for region in self.map["regions"] if inside(region["box"], x, y)), None)

    def index_of(self, name, x, y):
        index = self.raster.index(x, y)
        if index is None:
            self.faults.append(f"{name} at ({x:.1f}, {y:.1f}) lies inside a macro")
        return index

    def clusters(self):
        layout, faults = self.layout, self.faults
        self.groups = find_clusters(layout, faults)
        self.spares = {name for roles in self.groups.values() for name in roles.values()}
        self.full = sorted(cluster_id for cluster_id in self.groups if cluster_id.startswith("c"))
        gates = sorted(cluster_id for cluster_id in self.groups if cluster_id.startswith("g"))
        self.counts = (len(self.full), len(gates))
        for kind, count, wanted in zip(("full", "gate-only"), self.counts, self.map["clusters"]):
            if count != wanted:
                faults.append(f"{count} {kind} clusters, {'short of' if count < wanted else 'over'} the map's {wanted}")
        self.report(f"clusters: {self.counts[0]} full and {self.counts[1]} gate-only, the map asks "
                    f"{self.map['clusters'][0]} and {self.map['clusters'][1]}; {len(self.spares)} spare cells")
        check_mix(layout, self.groups, self.args.clock_cell, faults)

        # USED SPARES
        # Only the spares that the change means to use leave the tie, open-output and net rules.
        # Any other rewired spare is judged as an unused one, so it fails with those rules' own
        # messages as well.
        self.used = find_used(layout, self.groups)
        expected = self.expected if self.expected is not None else set()
        self.exempt = self.used & expected
        loads = collections.Counter(check_nets(layout, self.groups, faults, self.exempt).values())
        self.report(f"tie nets: {sum(loads.values())}, by load count "
                    f"{{{', '.join(f'{n}: {loads[n]}' for n in sorted(loads))}}}")
        if self.expected is not None or self.used:
            self.used_spares(expected)
        if self.args.base:
            self.released()

        # PLACES
        self.places = {}
        for cluster_id, roles in self.groups.items():
            points = [layout.centre(name) for name in roles.values()]
            x, y = sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)
            region = self.region_of(x, y)
            self.places[cluster_id] = region
            if region is None:
                faults.append(f"cluster {cluster_id} at ({x:.1f}, {y:.1f}) lies in no region")
            elif region["kind"] == "none" or (cluster_id.startswith("c") and region["kind"] != "full"):
                faults.append(f"cluster {cluster_id} lies in region {region['name']}, which takes "
                              f"{'no' if region['kind'] == 'none' else 'only gate-only'} clusters")
        for name in sorted(self.spares):
            if any(inside(box, *layout.centre(name)) for box in self.map["excludes"]):
                faults.append(f"{name} lies in an excluded box")

    def used_spares(self, expected):
        layout, faults = self.layout, self.faults
        self.report(f"used spares: {len(self.used)}, {len(self.exempt)} of them among the {len(expected)} "
                    f"that the change names")
        for name in sorted(self.used):
            master = layout.components[name]["master"]
            pins = " ".join(f"{pin}={layout.net_of.get((name, pin), '-')}"
                            for pin in sorted(layout.signal_pins(master)))
            self.report(f"  {name} {master} {pins}{'' if name in expected else '  NOT EXPECTED'}")
            if name not in expected:
                faults.append(f"{name} is used ({pins}), but the change does not name it")
        for name in sorted(expected - self.used):
            if name in self.spares:
                faults.append(f"{name} is named as used, but its pins are wired as released")
            else:
                faults.append(f"{name} is named as used, but there is no such spare")

    def released(self):
        """Every spare of the released layout under its name, master and place."""
        base = read_layout(self.args.base)["components"]
        components = self.layout.components
        spares = sorted(name for name in base if name.startswith("spare_"))
        changed = 0
        for name in spares:
            kind = "used spare" if name in self.used else "spare"
            old, new = base[name], components.get(name)
            if new is None:
                self.faults.append(f"{kind} {name} of the released layout is missing")
            elif new["master"] != old["master"]:
                self.faults.append(f"{kind} {name} is a {new['master']}, released as a {old['master']}")
            elif (new["x"], new["y"], new["orient"]) != (old["x"], old["y"], old["orient"]):
                self.faults.append(f"{kind} {name} is at ({new['x']:g}, {new['y']:g}) {new['orient']}, released at "
                                   f"({old['x']:g}, {old['y']:g}) {old['orient']}")
            else:
                continue
            changed += 1
        for name in sorted(self.spares - set(spares)):
            self.faults.append(f"spare {name} is not in the released layout")
        self.report(f"released layout {self.args.base}: {len(spares)} spare cells, {changed} of them missing, "
                    f"resized or moved")

    def registers(self):
        layout, components = self.layout, self.layout.components
        self.flops, delay_cells = [], 0
        for name, component in components.items():
            if REGISTER.match(component["master"]) and (name not in self.spares or name in self.used):
                if DELAY_CELL.match(component["master"]):
                    delay_cells += 1
                else:
                    self.flops.append(name)
        self.flops.sort()
        used_flops = sum(1 for name in self.flops if name in self.used)
        self.report(f"registers: {len(self.flops)} (sg13g2_sdf*, sg13g2_df* and sg13g2_dl*, less {delay_cells} "
                    f"delay cells sg13g2_dlygate*){f', {used_flops} of them used spare flops' if used_flops else ''}")

        self.clock_net = {}
        for name in self.flops:
            pins = [pin for pin in REGISTER_CLOCK_PINS if (name, pin) in layout.net_of]
            if pins:
                self.clock_net[name] = layout.net_of[(name, pins[0])]

    def reach(self):
        layout, components, step = self.layout, self.layout.components, self.args.raster
        macros = sorted(name for name, component in components.items()
                        if layout.cells.get(component["master"], {}).get("class") == "BLOCK")
        self.raster = Raster(layout.die, step, [layout.box(name) for name in macros])
        masters = collections.Counter(components[name]["master"] for name in macros)
        self.report(f"raster {step:g} um, {self.raster.columns} by {self.raster.rows}; obstacles: "
                    f"{', '.join(f'{count} {master}' for master, count in sorted(masters.items())) or 'none'} "
                    f"({100 * self.raster.blocked_share:.1f}% of the die); distances run between raster cell "
                    f"centres, so each end can be off by up to one step")

        # SPARE FLOPS
        spare_flops = sorted(name for name in self.spares if REGISTER.match(components[name]["master"]))
        self.spare_points = {name: layout.centre(name) for name in spare_flops}
        self.spare_index = {name: self.index_of(name, *self.spare_points[name]) for name in spare_flops}
        spare_flops = [name for name in spare_flops if self.spare_index[name] is not None and name not in self.used]
        points = {name: layout.centre(name) for name in self.flops}
        self.flop_index = {name: self.index_of(name, *points[name]) for name in self.flops}
        distance, nearest = {}, {}
        if not spare_flops:
            self.faults.append("no spare flop to reach")
        else:
            steps, owner = self.raster.spread([self.spare_index[name] for name in spare_flops],
                                              targets=[i for i in self.flop_index.values() if i is not None])
            for name, index in self.flop_index.items():
                if index is not None and steps[index] >= 0:
                    distance[name] = steps[index] * step
                    nearest[name] = spare_flops[owner[index]]

        # REGIONS
        members = collections.defaultdict(list)
        for name in self.flops:
            region = self.region_of(*points[name])
            if region is None:
                self.faults.append(f"register {name} at ({points[name][0]:.1f}, {points[name][1]:.1f}) lies in no region")
                continue
            members[region["name"]].append(name)
            if spare_flops and name not in distance and self.flop_index[name] is not None:
                self.faults.append(f"register {name} has no path to a spare flop")
        self.report()
        self.report(f"{'region':14s} {'kind':5s} {'clusters':>8s} {'registers':>9s} {'worst um':>9s} {'reach um':>9s}  "
                    f"worst register")
        self.margins = []
        for region in self.map["regions"]:
            names = [name for name in members[region["name"]] if name in distance]
            clusters = sum(1 for place in self.places.values() if place is region)
            worst = max(names, key=lambda name: distance[name]) if names else None
            worst_text = f"{distance[worst]:9.1f}" if worst else f"{'-':>9s}"
            self.report(f"{region['name']:14s} {region['kind']:5s} {clusters:8d} {len(members[region['name']]):9d} "
                        f"{worst_text} {region['reach']:9.1f}  {worst or '-'}")
            self.margins += [(region["reach"] - distance[name], name, region) for name in names]
            if worst and distance[worst] > region["reach"]:
                over = sum(1 for name in names if distance[name] > region["reach"])
                self.faults.append(f"region {region['name']}: {over} registers beyond its reach of "
                                   f"{region['reach']:g} um, the worst {worst} at {distance[worst]:.1f} um")
        self.margins.sort(key=lambda item: (item[0], item[1]))
        if self.margins:
            self.report("worst registers, by margin to their region's reach:")
        for margin, name, region in self.margins[:5]:
            x, y = points[name]
            straight = min(abs(x - point[0]) + abs(y - point[1])
                           for flop, point in self.spare_points.items() if flop not in self.used)
            self.report(f"  {name} in {region['name']}: {distance[name]:.1f} um around the macros to {nearest[name]} "
                        f"(nearest flop {straight:.1f} um straight), margin {margin:.1f} um")

    def clock_drivers(self):
        layout = self.layout
        drivers = collections.Counter()
        for net in set(self.clock_net.values()):
            for name, pin in layout.nets[net]:
                if name == "PIN":
                    drivers["a port"] += 1
                elif layout.direction(name, pin) == "OUTPUT":
                    drivers[layout.components[name]["master"]] += 1
        common = ", ".join(f"{master} ({count})" for master, count in drivers.most_common(3))
        self.report(f"register clock drivers, most common first: {common or 'none'}; "
                    f"clock cell {self.args.clock_cell}")
        # The tree builder sizes each leaf on its own, so a tree may mix leaf inverters. The
        # clock cell must be one of them, so that a new leaf made from it matches the tree.
        if not drivers:
            self.faults.append("no register has a driven clock pin")
        elif drivers[self.args.clock_cell] == 0:
            self.faults.append(f"no register clock is driven by the clock cell {self.args.clock_cell}; "
                               f"most often by {drivers.most_common(1)[0][0]}")
        else:
            share = 100.0 * drivers[self.args.clock_cell] / sum(drivers.values())
            self.report(f"clock cell {self.args.clock_cell} drives {drivers[self.args.clock_cell]} register clock "
                        f"nets ({share:.1f}%)")

    def parents(self):
        layout, step = self.layout, self.args.raster
        idle = self.spares - self.used
        domains, blocked = walk_domains(layout, self.args.domains, idle)
        domain_of = collections.defaultdict(set)
        for port, nets in domains.items():
            for name, net in self.clock_net.items():
                if net in nets:
                    domain_of[name].add(port)
        unclocked = [name for name in self.flops if not domain_of[name]]
        self.report()
        self.report(f"clock domains: {', '.join(f'{port} {len(nets)} nets' for port, nets in domains.items())}; "
                    f"registers on none: {len(unclocked)}{' (' + ', '.join(unclocked[:3]) + ')' if unclocked else ''}")
        for mux, port in blocked:
            self.report(f"  {port} stops at {mux}, where another domain comes in on A0")
        unmarked = sorted({net for nets in domains.values() for net in nets if layout.use.get(net) != "CLOCK"})
        if unmarked:
            self.report(f"  {len(unmarked)} walked nets are not marked USE CLOCK and cannot be parents, "
                        f"such as {unmarked[0]}")
        parents = {port: parent_nets(layout, nets, idle) for port, nets in domains.items()}
        self.report(f"parent clock nets with room (under {PARENT_FANOUT} loads): "
                    f"{', '.join(f'{port} {len(nets)}' for port, nets in parents.items())}; "
                    f"parent_reach {self.map['parent_reach']:g} um")

        # NEAREST PARENT OF EACH DOMAIN
        clock_cells = {}
        for cluster_id in self.full:
            name = self.groups[cluster_id].get("clock")
            if name is not None:
                clock_cells[cluster_id] = self.index_of(name, *layout.centre(name))
        nearest = {}
        for port, nets in parents.items():
            pins = [(net, self.raster.index(*layout.pin_point(*pin))) for net in sorted(nets) for pin in layout.nets[net]]
            inside_macros = sum(1 for _, index in pins if index is None)
            if inside_macros:
                self.report(f"  {inside_macros} pins of {port}'s parent nets lie inside a macro and are left out")
            pins = [(net, index) for net, index in pins if index is not None]
            if pins:
                steps, owner = self.raster.spread([index for _, index in pins],
                                                  targets=[i for i in clock_cells.values() if i is not None])
                nearest[port] = (steps, owner, pins)

        # CLUSTERS
        flop_indices = numpy.array([-1 if self.flop_index[name] is None else self.flop_index[name]
                                    for name in self.flops], numpy.int64)
        self.report(f"{'cluster':8s} {'region':14s} {'domain':10s} {'um':>8s}  parent net (loads)", echo=False)
        self.worst_parent = {}
        for cluster_id in self.full:
            region, roles = self.places[cluster_id], self.groups[cluster_id]
            if roles.get("clock") in self.used:
                self.report(f"{cluster_id:8s} {'-':14s} clock cell used by the change, not judged", echo=False)
                continue
            sources = [self.spare_index[roles[role]] for role in FLOP_MIX
                       if role in roles and self.spare_index.get(roles[role]) is not None]
            if region is None or not sources or clock_cells.get(cluster_id) is None:
                self.report(f"{cluster_id:8s} {'-':14s} no flops, clock cell or region to judge", echo=False)
                continue
            steps, _ = self.raster.spread(sources, limit=int(region["reach"] / step))
            near = numpy.nonzero((flop_indices >= 0) & (steps[numpy.maximum(flop_indices, 0)] >= 0))[0]
            near_domains = sorted({port for position in near for port in domain_of[self.flops[position]]})
            if not near_domains:
                self.report(f"{cluster_id:8s} {region['name']:14s} no register within {region['reach']:g} um", echo=False)
            for port in near_domains:
                if port not in nearest:
                    self.faults.append(f"cluster {cluster_id}: domain {port} has no parent clock net with room")
                    continue
                steps, owner, pins = nearest[port]
                index = clock_cells[cluster_id]
                if steps[index] < 0:
                    self.faults.append(f"cluster {cluster_id}: no path to a parent net of {port}")
                    continue
                net, length = pins[owner[index]][0], steps[index] * step
                self.report(f"{cluster_id:8s} {region['name']:14s} {port:10s} {length:8.1f}  {net} "
                            f"({len(layout.nets[net]) - 1})", echo=False)
                if length > self.worst_parent.get(port, (-1,))[0]:
                    self.worst_parent[port] = (length, cluster_id, net)
                if length > self.map["parent_reach"]:
                    self.faults.append(f"cluster {cluster_id}: the nearest parent net of {port} is {net} at "
                                       f"{length:.1f} um, beyond {self.map['parent_reach']:g} um")
        for port, (length, cluster_id, net) in sorted(self.worst_parent.items()):
            self.report(f"  {port}: farthest cluster {cluster_id}, {length:.1f} um to {net}")

    def verdict(self):
        args, faults = self.args, self.faults
        self.report()
        for fault in faults:
            self.report(f"FAULT {fault}", echo=False)
        with open(args.report, "w") as out:
            out.write("\n".join(self.lines) + "\n")
        if faults:
            for fault in faults[:20]:
                print(f"  {fault}")
            if len(faults) > 20:
                print(f"  ... and {len(faults) - 20} more in {args.report}")
            fail(f"{len(faults)} faults in {args.def_file}")
        margin = f", least margin {self.margins[0][0]:.1f} um" if self.margins else ""
        clocks = ("clock tree not judged on a placed layout" if args.placed else
                  f"every full cluster within {self.map['parent_reach']:g} um of a parent clock net")
        used = f", {len(self.used)} used spares as named" if self.expected is not None else ""
        released = ", every spare in its released place" if args.base else ""
        print(f"spare check: PASS: {self.counts[0]} full and {self.counts[1]} gate-only clusters, "
              f"{len(self.flops)} registers within their region's reach{margin}, {clocks}{used}{released}")


def main():
    parser = argparse.ArgumentParser(description="Spare cells of one level against its spare map")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--map", dest="map_file", required=True)
    parser.add_argument("--clock-cell", help="the level's clock tree leaf driver, as the map gives it")
    parser.add_argument("--domains", nargs="+", required=True, help="clock ports")
    parser.add_argument("--raster", type=float, default=2.0, help="um")
    parser.add_argument("--placed", action="store_true", help="a layout without its clock tree")
    parser.add_argument("--expect-used", nargs="*", metavar="NAME", help="spares that the change uses")
    parser.add_argument("--expect-used-file", help="the same, one name a line")
    parser.add_argument("--base", help="the released DEF, whose spares must keep their masters and places")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    check = Check(args)
    check.report(f"spare check of {args.def_file} against {args.map_file}")
    check.clusters()
    check.registers()
    check.reach()
    if args.placed:
        check.report("placed layout: clock drivers and parent clock nets are not judged before the clock tree")
    else:
        check.clock_drivers()
        check.parents()
    check.verdict()


if __name__ == "__main__":
    main()
