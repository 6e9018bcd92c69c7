#!/usr/bin/env python3
"""Static IR map of one supply net as a PNG, from the voltages that signoff's ir check writes."""

import argparse
import csv
import struct
import sys
import zlib


def read_drops(path, supply, ground):
    points = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            voltage = float(row["Voltage"])
            drop = voltage if ground else supply - voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit(f"ir_map: no voltages in {path}")
    return points


# Blue for no drop through green and yellow to red at the scale's top
def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (20, 40, 160)), (0.35, (30, 170, 90)), (0.7, (240, 220, 40)), (1.0, (210, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv from signoff's ir folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--ground", action="store_true", help="the net is a ground, so its voltage is the drop")
    parser.add_argument("--scale-mv", type=float, help="drop at the top of the scale; default the worst drop")
    parser.add_argument("--pixels-per-um", type=float, default=2.0)
    parser.add_argument("--stretch-y", type=float, default=1.0, help="extra vertical scale for a long strip")
    args = parser.parse_args()

    points = read_drops(args.voltages, args.supply, args.ground)
    x_max = max(p[0] for p in points)
    y_max = max(p[1] for p in points)
    width = int(x_max * args.pixels_per_um) + 1
    height = int(y_max * args.pixels_per_um * args.stretch_y) + 1

    # Worst drop in each pixel, then empty pixels take their nearest filled neighbour in the row
    grid = [[None] * width for _ in range(height)]
    for x, y, drop in points:
        column = int(x * args.pixels_per_um)
        row = height - 1 - int(y * args.pixels_per_um * args.stretch_y)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    for row in grid:
        last = None
        for column in range(width):
            if row[column] is None:
                row[column] = last
            else:
                last = row[column]
    for row_index in range(height):
        if all(value is None for value in grid[row_index]):
            grid[row_index] = list(grid[row_index - 1]) if row_index else grid[row_index]
    worst = max(p[2] for p in points)
    scale = args.scale_mv / 1000 if args.scale_mv else worst
    pixels = [[colour((value or 0.0) / scale) for value in row] for row in grid]
    write_png(args.out, width, height, pixels)
    print(f"{args.voltages}: worst drop {worst * 1000:.2f} mV ({worst / args.supply * 100:.2f}%), "
          f"scale 0 to {scale * 1000:.2f} mV, {width} x {height} pixels")


if __name__ == "__main__":
    main()
