import argparse
import re
import struct
import sys
import zlib

BACKGROUND = (24, 24, 32)
MACRO = (60, 110, 60)
OUTLINE = (160, 160, 160)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[y * width:(y + 1) * width] for value in pixel)
                    for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="LEF of the macros")
    parser.add_argument("--report", required=True, help="congestion report of the global router")
    parser.add_argument("--output", required=True)
    parser.add_argument("--scale", type=float, default=2.0, help="um per pixel")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (float(v) / units for v in
                      re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups())
    sizes = {name: (float(w), float(h)) for name, w, h in
             re.findall(r"MACRO (\S+)\n.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(args.lef).read(), re.S)}
    macros = []
    for master, x, y in re.findall(r"^\s*-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                   text, re.M):
        if master in sizes:
            w, h = sizes[master]
            macros.append((float(x) / units, float(y) / units, float(x) / units + w, float(y) / units + h))

    # OVERFLOW BY GCELL
    overflow = {}
    for block in open(args.report).read().split("violation type:")[1:]:
        found = re.search(r"congestion:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block, re.S)
        if not found:
            sys.exit(f"congestion_map.py: unreadable entry in {args.report}")
        box = tuple(float(v) for v in found.groups()[1:])
        overflow[box] = overflow.get(box, 0) + int(found.group(1))
    worst = max(overflow.values(), default=1)

    width = int((x1 - x0) / args.scale) + 1
    height = int((y1 - y0) / args.scale) + 1
    pixels = [BACKGROUND] * (width * height)

    def fill(box, colour):
        left, bottom, right, top = (int((v - o) / args.scale) for v, o in zip(box, (x0, y0, x0, y0)))
        for row in range(max(bottom, 0), min(top, height - 1) + 1):
            line = (height - 1 - row) * width
            for column in range(max(left, 0), min(right, width - 1) + 1):
                pixels[line + column] = colour

    for box in macros:
        fill(box, MACRO)
    for box, amount in overflow.items():
        share = amount / worst
        fill(box, (255, int(230 * (1 - share)), 0))
    for column in range(width):
        pixels[column] = pixels[(height - 1) * width + column] = OUTLINE
    for row in range(height):
        pixels[row * width] = pixels[row * width + width - 1] = OUTLINE

    write_png(args.output, width, height, pixels)
    print(f"congestion map: {len(overflow)} gcells over capacity, {sum(overflow.values())} tracks, "
          f"worst {worst} in one gcell")


if __name__ == "__main__":
    main()
