#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_map.py : static drop map of one supply net as a PNG
# -----------------------------------------------------------------------------
"""Draw the static drop of a supply net from signoff's voltage table.

Usage: ir_map.py VOLTAGE_CSV SUPPLY_V OUT_PNG [TITLE]

Each point of the table is binned on a grid of 2 um squares and each square takes
the worst drop of its points. Squares without a point stay black. The colour runs
from blue (no drop) through green and yellow to red (the worst drop of the net).
"""

import csv
import struct
import sys
import zlib

BIN_UM = 2.0
SCALE = 2


def column(header, *names):
    lowered = [name.strip().lower() for name in header]
    for name in names:
        if name in lowered:
            return lowered.index(name)
    sys.exit(f"ir_map: no column named {' or '.join(names)} in {header}")


def colour(fraction):
    stops = [(0.0, (0, 0, 160)), (0.33, (0, 170, 60)), (0.66, (240, 220, 0)), (1.0, (220, 0, 0))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    supply = float(sys.argv[2])
    with open(sys.argv[1], newline="") as handle:
        rows = list(csv.reader(handle))
    if len(rows) < 2:
        sys.exit(f"ir_map: {sys.argv[1]} holds no points")
    header, rows = rows[0], rows[1:]
    x_col = column(header, "x_um", "x", "x location")
    y_col = column(header, "y_um", "y", "y location")
    v_col = column(header, "voltage", "v", "volts", "voltage_v")

    points = [(float(row[x_col]), float(row[y_col]), float(row[v_col])) for row in rows]
    x0 = min(p[0] for p in points)
    y0 = min(p[1] for p in points)
    columns = int((max(p[0] for p in points) - x0) / BIN_UM) + 1
    lines = int((max(p[1] for p in points) - y0) / BIN_UM) + 1
    if supply > 1e-3 and max(p[2] for p in points) > 0.5 * supply:
        drops = [(x, y, supply - v) for x, y, v in points]
    else:
        drops = points
    worst = max(d for _, _, d in drops)
    grid = [[None] * columns for _ in range(lines)]
    for x, y, drop in drops:
        i = int((y - y0) / BIN_UM)
        j = int((x - x0) / BIN_UM)
        if grid[i][j] is None or drop > grid[i][j]:
            grid[i][j] = drop

    pixels = []
    for i in reversed(range(lines)):
        row = []
        for j in range(columns):
            value = grid[i][j]
            rgb = (0, 0, 0) if value is None else colour(value / worst if worst > 0 else 0.0)
            row.extend(rgb * SCALE)
        for _ in range(SCALE):
            pixels.append(row)
    write_png(sys.argv[3], columns * SCALE, lines * SCALE, pixels)
    title = sys.argv[4] if len(sys.argv) == 5 else sys.argv[1]
    print(f"ir_map: {title}: worst drop {1000 * worst:.2f} mV ({100 * worst / supply:.2f}% of {supply} V), "
          f"{len(points)} points, {columns} x {lines} squares of {BIN_UM} um -> {sys.argv[3]}")


if __name__ == "__main__":
    main()
