"""Cell density and crowded gcells of a global route, side by side, from the bins of scripts/congestion_count.tcl.

usage: density_picture.py COUNT.csv OUT.png
"""
import csv
import sys

import png_file

SCALE = 4
GAP = 8


def heat(value):
    # black through red and yellow to white
    value = max(0.0, min(1.0, value))
    red = min(1.0, 3 * value)
    green = min(1.0, max(0.0, 3 * value - 1))
    blue = max(0.0, 3 * value - 2)
    return tuple(int(255 * channel) for channel in (red, green, blue))


def write_png(path, width, height, pixels):
    png_file.write(path, width, height, 2, b"".join(b"\x00" + bytes(sum(row, ())) for row in pixels))


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    with open(sys.argv[1]) as source:
        rows = list(csv.DictReader(source))
    if not rows:
        sys.exit(f"density_picture: {sys.argv[1]} holds no bins")
    columns = max(int(row["x"]) for row in rows) + 1
    lines = max(int(row["y"]) for row in rows) + 1
    density = {}
    crowded = {}
    for row in rows:
        key = (int(row["x"]), int(row["y"]))
        density[key] = float(row["density"])
        # a bin holds 16 gcells; M2 and M3 together
        crowded[key] = (int(row["crowded_m2"]) + int(row["crowded_m3"])) / 32.0

    width = 2 * columns * SCALE + GAP
    height = lines * SCALE
    pixels = []
    for line in range(height):
        y = lines - 1 - line // SCALE
        row = []
        for x in range(columns):
            row.extend([heat(density.get((x, y), 0.0))] * SCALE)
        row.extend([(64, 64, 64)] * GAP)
        for x in range(columns):
            row.extend([heat(crowded.get((x, y), 0.0))] * SCALE)
        pixels.append(row)
    write_png(sys.argv[2], width, height, pixels)
    print(f"density_picture: {columns} x {lines} bins written to {sys.argv[2]}")


if __name__ == "__main__":
    main()
