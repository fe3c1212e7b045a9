#!/usr/bin/env python3
"""Selftest of the channel check (flow/scripts/check_channels.py) on written placements of four
quadrants: two rows of two with 30 um channels must pass, and a south row whose channel is 50 um
wide, and two rows that overlap, must fail."""
import argparse
import os
import subprocess
import sys

WIDTH, HEIGHT = 1520.16, 963.9
LEF = f"""VERSION 5.8 ;
MACRO ccr_quadrant
  CLASS BLOCK ;
  SIZE {WIDTH} BY {HEIGHT} ;
END ccr_quadrant
END LIBRARY
"""


def write_def(path, places):
    lines = ["VERSION 5.8 ;", "DESIGN ccr_top ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"COMPONENTS {len(places)} ;"]
    for name, x, y, orient in places:
        lines.append(f"- {name} ccr_quadrant + FIXED ( {round(x * 1000)} {round(y * 1000)} ) {orient} ;")
    lines += ["END COMPONENTS", "END DESIGN", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def rows(channel_north, channel_south, south_top_gap=300.0):
    south_y = 49.14
    north_y = south_y + HEIGHT + south_top_gap
    return [("u_quad0", 15.36, north_y, "N"), ("u_quad1", 15.36 + WIDTH + channel_north, north_y, "N"),
            ("u_quad2", 15.36, south_y, "FS"), ("u_quad3", 15.36 + WIDTH + channel_south, south_y, "FS")]


parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)
lef = os.path.join(args.out, "quadrant.lef")
with open(lef, "w") as out:
    out.write(LEF)
check = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "scripts", "check_channels.py")
cases = [("good", rows(30.24, 30.24), 0), ("wide_south", rows(30.24, 50.0), 1), ("overlap", rows(30.24, 30.24, -10.0), 1)]
failed = 0
for name, places, expected in cases:
    path = os.path.join(args.out, f"{name}.def")
    write_def(path, places)
    result = subprocess.run([sys.executable, check, "--def", path, "--lef", lef], capture_output=True, text=True)
    verdict = "pass" if result.returncode == 0 else "fail"
    ok = (result.returncode == 0) == (expected == 0)
    failed += not ok
    print(f"{'ok ' if ok else 'BAD'} {name}: the check says {verdict}, as it {'must' if ok else 'must not'}")
    if not ok:
        print(result.stdout + result.stderr)
sys.exit(1 if failed else 0)
