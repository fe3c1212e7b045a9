import argparse
import os
import re
import sys

TRACK = 0.48
ZONES = 4
TIME_BITS = 12

# South edge, west to east. The window and threshold of zones 0 and 1 cross the SRAM rows in the
# west gaps and those of zones 2 and 3 in the east gaps, which leaves the middle gaps to the dump
# and status buses.
WEST_BITS = [f"cfg_win[{i}]" for i in range(12)] + [f"cfg_kcode[{i}]" for i in range(4)]
EAST_BITS = [f"cfg_win[{i}]" for i in range(12, 24)] + [f"cfg_kcode[{i}]" for i in range(4, 8)]
MIDDLE_GROUPS = ["cfg_bin_shift", "cfg_acc", "ctl_clear", "ctl_clear_done", "dmp_rd", "dmp_pair", "dmp_addr",
                 "dmp_data", "st_sel", "st_data", "scan_en", "scan_mode", "scan_in", "scan_out"]
CLOCK_PINS = ["rst_n", "gclk", "ev_code_start"]


def read_ports(netlist):
    text = open(netlist).read()
    header = text[:text.index(";", text.index("module"))]
    ports = {}
    for _, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                text, re.M):
        if name not in header:
            continue
        if msb:
            bits = [f"{name}[{i}]" for i in range(int(lsb), int(msb) + 1)]
        else:
            bits = [name]
        ports[name] = bits
    return ports


def on_track(x):
    return round(round(x / TRACK) * TRACK, 3)


def spread(names, left, right):
    step = (right - left) / len(names)
    return [(name, on_track(left + (i + 0.5) * step)) for i, name in enumerate(names)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    ports = read_ports(args.netlist)
    die = [float(v) for v in os.environ["DIE_AREA"].split()]
    north_layers = os.environ["PIN_LAYERS_NORTH"].split()
    south_layers = os.environ["PIN_LAYERS_SOUTH"].split()
    south_span = float(os.environ["SOUTH_PIN_SPAN"])
    centre = (die[0] + die[2]) / 2
    zone_width = (die[2] - die[0]) / ZONES
    placed = []

    # NORTH EDGE
    # Each zone's channels sit above the zone, in channel order, and the clock, reset and
    # code start take the middle of the edge, where the root gate sits at the top.
    clear = 12.0
    for zone in range(ZONES):
        names = []
        for channel in range(zone * 8, zone * 8 + 8):
            names.append(f"ev_valid[{channel}]")
            names += [f"ev_time[{TIME_BITS * channel + bit}]" for bit in range(TIME_BITS)]
        left = die[0] + zone * zone_width + (clear if zone == 2 else 4.0)
        right = die[0] + (zone + 1) * zone_width - (clear if zone == 1 else 4.0)
        for index, (name, x) in enumerate(spread(names, left, right)):
            placed.append((name, north_layers[index % len(north_layers)], x, die[3]))
    for offset, name in zip((-4, 0, 4), CLOCK_PINS):
        placed.append((name, north_layers[0], on_track(centre + offset * TRACK * 2), die[3]))

    # SOUTH EDGE
    side_gap = float(os.environ["SRAM_SIDE_GAP"])
    middle = []
    for group in MIDDLE_GROUPS:
        middle += ports.get(group, [])
    clusters = [
        (WEST_BITS, die[0] + 2, die[0] + side_gap - 2),
        (middle, centre - south_span / 2, centre + south_span / 2),
        (EAST_BITS, die[2] - side_gap + 2, die[2] - 2),
    ]
    for names, left, right in clusters:
        for index, (name, x) in enumerate(spread(names, left, right)):
            placed.append((name, south_layers[index % len(south_layers)], x, die[1]))

    # Every port must have a place, so a renamed or added port stops the flow here.
    expected = {bit for bits in ports.values() for bit in bits}
    missing = expected - {name for name, *_ in placed}
    unknown = {name for name, *_ in placed} - expected
    if missing or unknown:
        sys.exit(f"pins.py: ports without a place: {sorted(missing)[:8]}, places without a port: {sorted(unknown)[:8]}")

    with open(args.output, "w") as out:
        for name, layer, x, y in placed:
            out.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                      f"-force_to_die_boundary\n")
    print(f"pins: {len(placed)} pins, north {sum(1 for p in placed if p[3] == die[3])}, "
          f"south {sum(1 for p in placed if p[3] == die[1])}")


if __name__ == "__main__":
    main()
