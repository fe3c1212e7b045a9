import argparse
import collections
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_floorplan import read_lef, statements  # noqa: E402

ROLES = [("inv0", "sg13g2_inv_1"), ("inv1", "sg13g2_inv_1"), ("nand0", "sg13g2_nand2_1"),
         ("nand1", "sg13g2_nand2_1"), ("nor0", "sg13g2_nor2_1"), ("nor1", "sg13g2_nor2_1"),
         ("a21oi", "sg13g2_a21oi_1"), ("o21ai", "sg13g2_o21ai_1"), ("mux", "sg13g2_mux2_1"),
         ("xor", "sg13g2_xor2_1"), ("buf", "sg13g2_buf_2")]
FLOP_ROLES = [("flop0", "sg13g2_sdfrbpq_1"), ("flop1", "sg13g2_sdfrbpq_1")]
FAULTS = ("missing-gate", "foreign-tie", "output-on-net", "map-line")
ROW = 3.78
SITE = 0.48
CLUSTER_WIDTH = 40.0  # um of cells in one row of a cluster
MACRO_MARGIN = 15.0


def main():
    parser = argparse.ArgumentParser(description="Adds spare clusters to a DEF on the pitch of a spare map")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--map", dest="map_file", required=True, help="pitch, regions, excludes and parent_reach")
    parser.add_argument("--clock-cell", required=True)
    parser.add_argument("--out-def", required=True)
    parser.add_argument("--out-map", required=True)
    parser.add_argument("--fault", choices=FAULTS, action="append", default=[])
    parser.add_argument("--drop-region", action="append", default=[], help="place no cluster in this region")
    parser.add_argument("--use", action="append", default=[], metavar="NAME", help="wire this spare into the design")
    parser.add_argument("--move", nargs=3, action="append", default=[], metavar=("NAME", "DX", "DY"), help="um")
    parser.add_argument("--resize", nargs=2, action="append", default=[], metavar=("NAME", "MASTER"))
    args = parser.parse_args()

    cells = read_lef(args.lef)
    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                                 text).groups()]

    # MAP
    pitch, regions, excludes, kept = None, [], [], []
    for line in open(args.map_file):
        words = line.split("#", 1)[0].split()
        if words and words[0] in ("clusters", "clock_cell"):
            continue
        kept.append(line.rstrip("\n"))
        if not words:
            continue
        if words[0] == "pitch":
            pitch = float(words[1])
        elif words[0] == "region":
            regions.append((words[1], words[2], [float(v) for v in words[3:7]]))
        elif words[0] == "exclude":
            excludes.append([float(v) for v in words[1:5]])

    macros = []
    for entry in re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M):
        name, master, x, y = entry
        cell = cells.get(master)
        if cell and cell["class"] == "BLOCK":
            x, y = float(x) / units, float(y) / units
            macros.append((x - MACRO_MARGIN, y - MACRO_MARGIN, x + cell["width"] + MACRO_MARGIN,
                           y + cell["height"] + MACRO_MARGIN))

    def free(x, y):
        if not (die[0] + 10 <= x <= die[2] - CLUSTER_WIDTH - 10 and die[1] + 10 <= y <= die[3] - 4 * ROW - 10):
            return False
        box = (x, y, x + CLUSTER_WIDTH, y + 4 * ROW)
        for x0, y0, x1, y1 in macros + excludes:
            if box[0] < x1 and x0 < box[2] and box[1] < y1 and y0 < box[3]:
                return False
        return True

    # CLUSTER POINTS
    # Full regions alternate full and gate-only clusters in a checkerboard.
    points = []
    for name, kind, (x0, y0, x1, y1) in regions:
        if kind == "none" or name in args.drop_region:
            continue
        for j in range(max(1, int((y1 - y0) // pitch))):
            for i in range(max(1, int((x1 - x0) // pitch))):
                x = x0 + (i + 0.5) * (x1 - x0) / max(1, int((x1 - x0) // pitch))
                y = y0 + (j + 0.5) * (y1 - y0) / max(1, int((y1 - y0) // pitch))
                first = next(r for r in regions if r[2][0] <= x <= r[2][2] and r[2][1] <= y <= r[2][3])
                if first[0] == name and free(x, y):
                    points.append((x, y, kind == "full" and (i + j) % 2 == 0))
    full_count = sum(1 for point in points if point[2])
    gate_count = len(points) - full_count

    # CELLS AND TIE NETS
    components, nets = [], []
    tie_nets = {}
    numbers = {True: 0, False: 0}
    for x, y, full in points:
        cluster_id = f"{'c' if full else 'g'}{numbers[full]:02d}"
        numbers[full] += 1
        roles = ROLES + (FLOP_ROLES + [("clock", args.clock_cell)] if full else [])
        if "missing-gate" in args.fault and cluster_id == "c00":
            roles = [role for role in roles if role[0] != "nor1"]
        inputs = []
        for role, master in roles:
            inputs += [(f"spare_{cluster_id}_{role}", pin) for pin, info in sorted(cells[master]["pins"].items())
                       if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND")]
        ties = [(f"tie{k}", "sg13g2_tielo") for k in range(math.ceil(len(inputs) / 8))]
        cursor_x, cursor_y = round(x / SITE) * SITE, math.floor(y / ROW) * ROW
        start_x = cursor_x
        for role, master in roles + ties:
            width = cells[master]["width"]
            if cursor_x + width > start_x + CLUSTER_WIDTH:
                cursor_x, cursor_y = start_x, cursor_y + ROW
            name = f"spare_{cluster_id}_{role}"
            shift = next(([float(dx), float(dy)] for moved, dx, dy in args.move if moved == name), [0, 0])
            master = next((new for resized, new in args.resize if resized == name), master)
            components.append(f"    - {name} {master} + SOURCE DIST + PLACED "
                              f"( {round((cursor_x + shift[0]) * units)} {round((cursor_y + shift[1]) * units)} ) N ;")
            cursor_x += width
        for k, (role, _) in enumerate(ties):
            net = f"spare_{cluster_id}_{role}"
            tie_nets[net] = [(f"spare_{cluster_id}_{role}", "L_LO")] + inputs[8 * k:8 * k + 8]

    # FAULTS
    net_order = list(tie_nets)
    if "foreign-tie" in args.fault:
        moved = ("spare_c01_nand0", "A")
        for pins in tie_nets.values():
            if moved in pins:
                pins.remove(moved)
        tie_nets[[net for net in net_order if net.startswith("spare_c00_")][-1]].append(moved)
    placed = {line.split()[1] for line in components}
    for name in args.use + [move[0] for move in args.move] + [resize[0] for resize in args.resize]:
        if name not in placed:
            sys.exit(f"add_spares.py: no spare {name}")

    # USED SPARES
    # As a metal-only change would wire them: a flop's clock, data and reset on the design's nets
    # with its scan pins left on the tie, a gate's first input on a register output, and the
    # output of each taking over a register's scan input.
    design_nets = {"CLK": "clk_leaf_sw_y", "D": "q_reg_s1", "RESET_B": "rst_n"}
    joined, taken = collections.defaultdict(list), []
    for number, name in enumerate(args.use):
        master = next(line.split()[2] for line in components if line.split()[1] == name)
        pins = {pin: info["direction"] for pin, info in cells[master]["pins"].items()
                if info["use"] not in ("POWER", "GROUND")}
        inputs = sorted(pin for pin, direction in pins.items() if direction == "INPUT")
        output = next(pin for pin, direction in pins.items() if direction == "OUTPUT")
        for pin in [pin for pin in inputs if pin in design_nets] if "CLK" in inputs else inputs[:1]:
            for tie_pins in tie_nets.values():
                if (name, pin) in tie_pins:
                    tie_pins.remove((name, pin))
            joined[design_nets.get(pin, "q_reg_s1")].append(f"( {name} {pin} )")
        register = f"reg_s{2 + number}"
        taken.append(f" ( {register} SCD )")
        nets.append(f"    - eco_{name} ( {name} {output} ) ( {register} SCD ) + USE SIGNAL ;")
    start = text.index("\nNETS ")
    body = text[start:]
    for pin in taken:
        body = body.replace(pin, "", 1)
    for net, pins in joined.items():
        body = re.sub(rf"^(\s*-\s+{re.escape(net)}\s.*?)( \+ USE)",
                      lambda match: f"{match.group(1)} {' '.join(pins)}{match.group(2)}", body, count=1, flags=re.M)
    text = text[:start] + body
    for net in net_order:
        nets.append(f"    - {net} " + " ".join(f"( {inst} {pin} )" for inst, pin in tie_nets[net]) + " + USE SIGNAL ;")
    if "output-on-net" in args.fault:
        victim = None
        for name, master in sorted(re.findall(r"^\s*-\s+(\S+)\s+(sg13g2_sdf\S+)", text, re.M)):
            victim = next((entry.split()[0] for entry in statements(text, "NETS")
                           if f"( {name} D )" in entry.split("+")[0]), None)
            if victim:
                break
        if victim is None:
            sys.exit("add_spares.py: no register D net to join")
        text = re.sub(rf"^(\s*-\s+{re.escape(victim)})\s", r"\1 ( spare_c00_buf X ) ", text, count=1, flags=re.M)
        print(f"add_spares.py: spare_c00_buf/X joined to net {victim}")

    # OUTPUT
    def extend(text, section, lines):
        count = int(re.search(rf"^{section}\s+(\d+)\s*;", text, re.M).group(1))
        text = re.sub(rf"^{section}\s+\d+\s*;", f"{section} {count + len(lines)} ;", text, count=1, flags=re.M)
        return text.replace(f"\nEND {section}", "\n" + "\n".join(lines) + f"\nEND {section}", 1) if lines else text

    text = extend(text, "COMPONENTS", components)
    text = extend(text, "NETS", nets)
    with open(args.out_def, "w") as out:
        out.write(text)
    kept.append(f"clusters {full_count} {gate_count}")
    kept.append(f"clock_cell {args.clock_cell}")
    if "map-line" in args.fault:
        kept.append("cluster 1 1")
    with open(args.out_map, "w") as out:
        out.write("\n".join(kept) + "\n")
    print(f"add_spares.py: {full_count} full and {gate_count} gate-only clusters, {len(components)} cells, "
          f"{len(nets)} tie nets into {args.out_def}")


if __name__ == "__main__":
    main()
