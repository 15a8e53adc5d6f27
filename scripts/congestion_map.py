#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# congestion_map.py : global-route demand and overflow as a picture
# -----------------------------------------------------------------------------
"""Draw the vertical routing demand of each gcell from the route guides.

Usage: congestion_map.py DEF GUIDES PNG [CONGESTION_REPORT]

Each pixel block is one gcell of the global router. Its shade is the number
of guides that run through it vertically on Metal2 and Metal4, the layers
that carry the street-to-band traffic. SRAM outlines are drawn in white and
every gcell that the congestion report names is drawn in red.
"""

import re
import struct
import sys
import zlib

GCELL = 7200
SCALE = 2
VERTICAL = ("Metal2", "Metal4")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    macros = []
    for name, x, y, orient in re.findall(
            r"^\s*- \S+ (RM_IHPSG13_\S+) \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\S+)", text, re.M):
        macros.append((name, int(x), int(y), orient))
    return units, die, macros


def macro_sizes(names):
    import os
    lef_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    sizes = {}
    for name in names:
        text = open(os.path.join(lef_dir, name + ".lef")).read()
        width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups()
        sizes[name] = (float(width), float(height))
    return sizes


def read_guides(path, columns, rows):
    demand = [[0] * rows for _ in range(columns)]
    for line in open(path):
        parts = line.split()
        if len(parts) != 5 or parts[4] not in VERTICAL:
            continue
        x0, y0, x1, y1 = (int(v) for v in parts[:4])
        i0, i1 = x0 // GCELL, (x1 - 1) // GCELL
        j0, j1 = y0 // GCELL, (y1 - 1) // GCELL
        if j1 == j0:
            continue
        for i in range(max(i0, 0), min(i1, columns - 1) + 1):
            for j in range(max(j0, 0), min(j1, rows - 1) + 1):
                demand[i][j] += 1
    return demand


def read_overflow(path):
    boxes = []
    for match in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(path).read()):
        boxes.append([float(v) for v in match.groups()])
    return boxes


def shade(value):
    # dark blue through green to yellow
    value = max(0.0, min(1.0, value))
    red = int(255 * max(0.0, 2 * value - 1))
    green = int(255 * min(1.0, 2 * value))
    blue = int(120 * (1 - value))
    return red, green, blue


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    def_path, guide_path, png_path = sys.argv[1:4]
    units, die, macros = read_def(def_path)
    if units != 1000:
        sys.exit("congestion map: DEF units are %d, expected 1000" % units)
    if not macros:
        sys.exit("congestion map: no SRAM in %s" % def_path)
    columns = die[2] // GCELL + 1
    rows = die[3] // GCELL + 1
    demand = read_guides(guide_path, columns, rows)
    peak = max(max(column) for column in demand)
    if peak == 0:
        sys.exit("congestion map: no vertical guides in %s" % guide_path)

    width, height = columns * SCALE, rows * SCALE
    image = [[0] * (3 * width) for _ in range(height)]

    def paint(i, j, colour):
        for dy in range(SCALE):
            row = image[height - 1 - (j * SCALE + dy)]
            for dx in range(SCALE):
                x = 3 * (i * SCALE + dx)
                row[x:x + 3] = colour

    for i in range(columns):
        for j in range(rows):
            paint(i, j, shade(demand[i][j] / peak))

    sizes = macro_sizes({name for name, _, _, _ in macros})
    for name, x, y, orient in macros:
        w, h = sizes[name]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        i0, j0 = x // GCELL, y // GCELL
        i1, j1 = int(x + w * 1000) // GCELL, int(y + h * 1000) // GCELL
        for i in range(i0, i1 + 1):
            paint(i, j0, (255, 255, 255))
            paint(i, j1, (255, 255, 255))
        for j in range(j0, j1 + 1):
            paint(i0, j, (255, 255, 255))
            paint(i1, j, (255, 255, 255))

    overflow = read_overflow(sys.argv[4]) if len(sys.argv) == 5 else []
    for x0, y0, x1, y1 in overflow:
        for i in range(int(x0 * 1000) // GCELL, int(x1 * 1000 - 1) // GCELL + 1):
            for j in range(int(y0 * 1000) // GCELL, int(y1 * 1000 - 1) // GCELL + 1):
                paint(i, j, (255, 0, 0))

    write_png(png_path, width, height, image)
    print("congestion map: %d x %d gcells, peak %d vertical guides, %d overflow gcells, wrote %s"
          % (columns, rows, peak, len(overflow), png_path))


if __name__ == "__main__":
    main()
