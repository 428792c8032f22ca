#!/usr/bin/env python3
# ============================================================================
# ir_map.py - drop map of one rail from the sign-off voltages
# ============================================================================

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path


def read_drops(path, supply, ground):
    """Worst drop in mV per instance terminal, with its location."""
    points = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = volts if ground else supply - volts
            points.append((float(row["X location"]), float(row["Y location"]), drop * 1000.0,
                           row["Instance"].replace("\\", "")))
    if not points:
        raise ValueError(f"{path} holds no terminal")
    return points


def bin_drops(points, step):
    width = int(max(p[0] for p in points) / step) + 1
    height = int(max(p[1] for p in points) / step) + 1
    grid = [[None] * width for _ in range(height)]
    for x, y, drop, _ in points:
        column, row = int(x / step), int(y / step)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    return grid


def colour(fraction):
    # dark blue through green and yellow to red
    stops = [(0.0, (20, 20, 90)), (0.35, (30, 140, 200)), (0.6, (60, 190, 80)),
             (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low) if high > low else 0.0
            return tuple(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, grid, scale, top):
    height = len(grid)
    width = len(grid[0])
    rows = []
    for row in reversed(range(height)):
        line = bytearray()
        for column in range(width):
            value = grid[row][column]
            rgb = (255, 255, 255) if value is None else colour(min(value / top, 1.0))
            line.extend(bytes(rgb) * scale)
        rows.extend([b"\x00" + bytes(line)] * scale)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width * scale, height * scale, 8, 2, 0, 0, 0)
    data = zlib.compress(b"".join(rows), 9)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", data) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="drop map of a rail from NET.voltage.csv")
    parser.add_argument("voltages")
    parser.add_argument("--supply", type=float, default=0.63, help="rail voltage in V")
    parser.add_argument("--ground", action="store_true", help="the rail is a ground")
    parser.add_argument("--step", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--top", type=float, help="drop in mV shown as full red (default: the worst)")
    parser.add_argument("--png")
    parser.add_argument("--worst", type=int, default=10, help="bins to list")
    args = parser.parse_args()

    try:
        points = read_drops(args.voltages, args.supply, args.ground)
    except (OSError, KeyError, ValueError) as error:
        print(f"ir_map: {error}", file=sys.stderr)
        return 1

    worst = max(points, key=lambda p: p[2])
    print(f"worst {worst[2]:.2f} mV ({100 * worst[2] / 1000 / args.supply:.3f} %) at {worst[3]} "
          f"({worst[0]:.2f}, {worst[1]:.2f})")

    grid = bin_drops(points, args.step)
    cells = [(value, column * args.step, row * args.step)
             for row, line in enumerate(grid) for column, value in enumerate(line) if value is not None]
    cells.sort(reverse=True)
    for value, x, y in cells[:args.worst]:
        print(f"  {value:6.2f} mV  bin at ({x:.0f}, {y:.0f})")

    if args.png:
        write_png(args.png, grid, 2, args.top or worst[2])
        print(f"map written to {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
