import argparse
import math
import os
import re
import sys

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78


def setting(name):
    value = os.environ.get(name)
    if value is None:
        sys.exit(f"floorplan.py: setting {name} is not set")
    return value


def numbers(name):
    return [float(word) for word in setting(name).split()]


def macro_size(lef_path, macro):
    text = open(lef_path).read()
    match = re.search(rf"MACRO {re.escape(macro)}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        sys.exit(f"floorplan.py: no SIZE for {macro} in {lef_path}")
    return float(match.group(1)), float(match.group(2))


def snap_up(value, origin, pitch):
    return origin + math.ceil(round((value - origin) / pitch, 6)) * pitch


def snap_down(value, origin, pitch):
    return origin + math.floor(round((value - origin) / pitch, 6)) * pitch


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    die = numbers("DIE_AREA")
    core = numbers("CORE_AREA")
    macro = setting("SRAM_MACRO")
    width, height = macro_size(setting("SRAM_LEF"), macro)
    side_min = float(setting("SRAM_SIDE_GAP"))
    middle_min = float(setting("SRAM_MIDDLE_GAP"))
    channel_min = float(setting("SRAM_CHANNEL"))
    south_rows = int(setting("SRAM_SOUTH_ROWS"))
    halo = float(setting("SRAM_HALO"))

    # COLUMNS
    # The outer edges keep at least the side gap to the die edge, on the site grid.
    west_x = snap_up(die[0] + side_min, core[0], SITE_WIDTH)
    east_x = snap_down(die[2] - side_min - width, core[0], SITE_WIDTH)
    gaps = {
        "west": west_x - die[0],
        "middle": east_x - (west_x + width),
        "east": die[2] - (east_x + width),
    }
    if gaps["middle"] < middle_min:
        sys.exit(f"floorplan.py: middle gap {gaps['middle']:.2f} um is under {middle_min} um")

    # ROWS
    # Both row bottoms sit on row boundaries, so the channel is rounded up to whole rows.
    lower_y = core[1] + south_rows * ROW_HEIGHT
    pitch_rows = math.ceil((height + channel_min) / ROW_HEIGHT)
    upper_y = lower_y + pitch_rows * ROW_HEIGHT
    channel = upper_y - (lower_y + height)
    if upper_y + height + halo > core[3]:
        sys.exit("floorplan.py: the SRAM rows do not fit under the core's top edge")

    # Zones 0 and 1 share the west column and zones 2 and 3 the east one, so each dump pair
    # stays on one side. The lower row is mirrored so that its pins face the channel.
    slots = {
        0: (west_x, upper_y, "R0"),
        1: (west_x, lower_y, "MX"),
        2: (east_x, lower_y, "MX"),
        3: (east_x, upper_y, "R0"),
    }

    # KEEP-OUTS
    # Each SRAM row and its halo is kept free of cells over the full core width, which
    # also keeps the gaps clear for the north-south wiring.
    keepouts = [(core[0], y - halo, core[2], y + height + halo) for y in (lower_y, upper_y)]

    # UTILIZATION ESTIMATE
    cell_area = netlist_area(args.netlist)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = 4 * width * height
    utilization = 100 * (cell_area + macro_area) / core_area

    with open(args.output, "w") as out:
        out.write(f"set die_area {{{' '.join(f'{v:.2f}' for v in die)}}}\n")
        out.write(f"set core_area {{{' '.join(f'{v:.2f}' for v in core)}}}\n")
        out.write(f"set sram_master {macro}\n")
        out.write(f"set sram_halo {halo:.2f}\n")
        out.write(f"set sram_gap_clear {max(gaps.values()):.2f}\n")
        for zone, (x, y, orient) in slots.items():
            out.write(f"set sram_slot({zone}) {{{x:.3f} {y:.3f} {orient}}}\n")
        out.write("set keepouts {\n")
        for box in keepouts:
            out.write(f"  {{{' '.join(f'{v:.3f}' for v in box)}}}\n")
        out.write("}\n")

    print(f"floorplan: gaps west {gaps['west']:.2f}, middle {gaps['middle']:.2f}, "
          f"east {gaps['east']:.2f}, total {sum(gaps.values()):.2f} um")
    print(f"floorplan: SRAM rows at y {lower_y:.2f} (MX) and {upper_y:.2f} (R0), channel {channel:.2f} um")
    print(f"floorplan: synthesized cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"core {core_area:.0f} um2, utilization before scan and repair {utilization:.1f}%")


def netlist_area(netlist):
    sizes = {}
    for path in (os.environ["SC_LEF"],):
        for name, w, h in re.findall(r"MACRO (\S+)\n.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.S):
            sizes[name] = float(w) * float(h)
    area = 0.0
    for cell in re.findall(r"^\s*(sg13g2_\w+)\s", open(netlist).read(), re.M):
        area += sizes.get(cell, 0.0)
    return area


if __name__ == "__main__":
    main()
