#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("voltages", help="NET.voltage.csv of the sign-off IR run")
parser.add_argument("--supply", type=float, required=True, help="supply in volts")
parser.add_argument("--ground", action="store_true", help="the net is a ground, so drop is the rise above 0 V")
parser.add_argument("--layer", default="", help="only points on this layer")
parser.add_argument("--pixel", type=float, default=0.5, help="um per pixel")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# READ
with open(args.voltages, newline="") as file:
    rows = list(csv.DictReader(file))
if not rows:
    sys.exit(f"no rows in {args.voltages}")
columns = {name.lower(): name for name in rows[0]}


def column(*names):
    for name in names:
        if name in columns:
            return columns[name]
    sys.exit(f"{args.voltages} has none of the columns {', '.join(names)} (it has {', '.join(rows[0])})")


x_name = column("x", "x_um", "x location")
y_name = column("y", "y_um", "y location")
v_name = column("voltage", "v", "voltage_v")
layer_name = columns.get("layer")
points = []
for row in rows:
    if args.layer and layer_name and row[layer_name] != args.layer:
        continue
    voltage = float(row[v_name])
    drop = voltage if args.ground else args.supply - voltage
    points.append((float(row[x_name]), float(row[y_name]), drop))
if not points:
    sys.exit("no point left after the layer filter")

# GRID
# Each pixel keeps the worst drop of the points that fall in it.
x_max = max(p[0] for p in points)
y_max = max(p[1] for p in points)
width = int(x_max / args.pixel) + 1
height = int(y_max / args.pixel) + 1
grid = [[None] * width for _ in range(height)]
for x, y, drop in points:
    column_index = int(x / args.pixel)
    row_index = height - 1 - int(y / args.pixel)
    cell = grid[row_index][column_index]
    grid[row_index][column_index] = drop if cell is None else max(cell, drop)
worst = max(p[2] for p in points)
least = min(p[2] for p in points)


def colour(drop):
    if drop is None:
        return (0, 0, 0)
    share = 0.0 if worst == least else (drop - least) / (worst - least)
    return (int(255 * share), int(255 * (1 - abs(2 * share - 1))), int(255 * (1 - share)))


# PNG
raw = b"".join(b"\x00" + bytes(value for cell in line for value in colour(cell)) for line in grid)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.out, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    file.write(chunk(b"IEND", b""))
print(f"{len(points)} points, drop {least * 1000:.2f} to {worst * 1000:.2f} mV "
      f"({100 * worst / args.supply:.2f}% of {args.supply} V), blue to red, {width} x {height} pixels of {args.pixel} um")
