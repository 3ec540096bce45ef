import argparse
import struct
import sys
import zlib
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True, help="placed or globally routed database (openroad -python)")
parser.add_argument("--module", action="append", required=True, metavar="LABEL=PREFIX[,PREFIX]",
                    help="a unit whose region is judged, from its instance name prefixes")
parser.add_argument("--tile-um", type=float, default=5.0)
parser.add_argument("--share", type=float, default=0.9, help="share of the unit's cells that its region holds")
parser.add_argument("--pixel-um", type=float, default=0.5)
parser.add_argument("--report", required=True)
parser.add_argument("--png", required=True, help="cell density on the left, global-route guide use on the right")
args = parser.parse_args()


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


from openroad import Design, Tech  # noqa: E402

tech = Tech()
design = Design(tech)
design.readDb(args.db)
block = design.getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
width, height = die.xMax() / micron, die.yMax() / micron
columns, rows = int(width // args.tile_um) + 1, int(height // args.tile_um) + 1

# CELL AREA PER TILE
# Standard cells count their area in every tile they overlap; macros and
# placement blockages take their area out of the tile's free area.
cell_area = [[0.0] * columns for _ in range(rows)]
blocked = [[0.0] * columns for _ in range(rows)]


def spread(grid, left, bottom, right, top):
    for row in range(max(0, int(bottom // args.tile_um)), min(rows, int(top // args.tile_um) + 1)):
        for column in range(max(0, int(left // args.tile_um)), min(columns, int(right // args.tile_um) + 1)):
            x1, x2 = max(left, column * args.tile_um), min(right, (column + 1) * args.tile_um)
            y1, y2 = max(bottom, row * args.tile_um), min(top, (row + 1) * args.tile_um)
            if x2 > x1 and y2 > y1:
                grid[row][column] += (x2 - x1) * (y2 - y1)


units = {}
for entry in args.module:
    label, prefixes = entry.split("=", 1)
    units[label] = (tuple(prefixes.split(",")), [])
placed = 0
for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    box = inst.getBBox()
    left, bottom, right, top = (value / micron for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    master = inst.getMaster()
    if master.isBlock():
        spread(blocked, left, bottom, right, top)
        continue
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.isFiller():
        continue
    placed += 1
    spread(cell_area, left, bottom, right, top)
    name = inst.getName()
    for prefixes, centres in units.values():
        if name.startswith(prefixes):
            centres.append(((left + right) / 2, (bottom + top) / 2, (right - left) * (top - bottom)))
for blockage in block.getBlockages():
    box = blockage.getBBox()
    if not blockage.isSoft():
        spread(blocked, box.xMin() / micron, box.yMin() / micron, box.xMax() / micron, box.yMax() / micron)
if not placed:
    fail(f"{args.db} has no placed standard cell")

core = block.getCoreArea()
core_box = tuple(value / micron for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
free = [[0.0] * columns for _ in range(rows)]
spread(free, *core_box)
density = [[None if free[r][c] - blocked[r][c] < 0.25 * args.tile_um ** 2
            else min(1.5, cell_area[r][c] / (free[r][c] - blocked[r][c])) for c in range(columns)] for r in range(rows)]

# GUIDE USE PER TILE
# Each guide box runs along its layer's preferred direction and takes one track
# over its length. Capacity is the tile's track length on M2 to M7.
guide_length = [[0.0] * columns for _ in range(rows)]
capacity_per_tile = 0.0
signal_layers = ["M2", "M3", "M4", "M5", "M6", "M7"]
db_tech = block.getTech() if hasattr(block, "getTech") else tech.getDB().getTech()
for name in signal_layers:
    layer = db_tech.findLayer(name)
    if layer is None:
        fail(f"no layer {name} in the technology")
    capacity_per_tile += args.tile_um * args.tile_um / (layer.getPitch() / micron)
guides = 0
for net in block.getNets():
    for guide in net.getGuides():
        if guide.getLayer().getName() not in signal_layers:
            continue
        guides += 1
        box = guide.getBox()
        left, bottom, right, top = (value / micron for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        horizontal = guide.getLayer().getDirection() == "HORIZONTAL"
        for row in range(max(0, int(bottom // args.tile_um)), min(rows, int(top // args.tile_um) + 1)):
            for column in range(max(0, int(left // args.tile_um)), min(columns, int(right // args.tile_um) + 1)):
                x1, x2 = max(left, column * args.tile_um), min(right, (column + 1) * args.tile_um)
                y1, y2 = max(bottom, row * args.tile_um), min(top, (row + 1) * args.tile_um)
                if x2 > x1 and y2 > y1:
                    along = (x2 - x1) if horizontal else (y2 - y1)
                    share = (y2 - y1) / (top - bottom) if horizontal else (x2 - x1) / (right - left)
                    guide_length[row][column] += along * share
use = [[guide_length[r][c] / capacity_per_tile for c in range(columns)] for r in range(rows)]

# UNIT REGIONS
# A unit's region is the box between the percentiles of its cells' centres that
# hold the given share on each axis.
lines = [f"{args.db}: {placed} standard cells, tiles of {args.tile_um:g} um, "
         f"{'no global-route guides' if not guides else f'{guides} guide boxes on M2 to M7'}", ""]
lines.append(f"{'unit':<12} {'cells':>6} {'region (um)':>30} {'density':>8} {'worst tile':>10} {'guide use':>9} {'worst tile':>10}")
regions = {}
for label, (prefixes, centres) in units.items():
    if not centres:
        fail(f"no placed cell of {label} ({', '.join(prefixes)})")
    cut = (1 - args.share) / 2
    xs = sorted(centre[0] for centre in centres)
    ys = sorted(centre[1] for centre in centres)
    region = (xs[int(cut * len(xs))], ys[int(cut * len(ys))], xs[int((1 - cut) * len(xs)) - 1], ys[int((1 - cut) * len(ys)) - 1])
    regions[label] = region
    tiles = [(r, c) for r in range(int(region[1] // args.tile_um), int(region[3] // args.tile_um) + 1)
             for c in range(int(region[0] // args.tile_um), int(region[2] // args.tile_um) + 1)
             if 0 <= r < rows and 0 <= c < columns and density[r][c] is not None]
    if not tiles:
        fail(f"the region of {label} holds no free tile")
    area = sum(cell_area[r][c] for r, c in tiles)
    room = sum(free[r][c] - blocked[r][c] for r, c in tiles)
    guide = sum(guide_length[r][c] for r, c in tiles) / (capacity_per_tile * len(tiles))
    lines.append(f"{label:<12} {len(centres):6d} {'(%.1f, %.1f) to (%.1f, %.1f)' % region:>30} {100 * area / room:7.1f}% "
                 f"{100 * max(density[r][c] for r, c in tiles):9.1f}% {100 * guide:8.1f}% "
                 f"{100 * max(use[r][c] for r, c in tiles):9.1f}%")
valid = [value for line in density for value in line if value is not None]
lines.append("")
lines.append(f"die: worst tile density {100 * max(valid):.1f}%, worst tile guide use {100 * max(max(line) for line in use):.1f}%")
lines.append(f"picture: cell density (left) and guide use (right), blue 0% to red 100% and over, "
             f"macros and blockages grey, unit regions outlined in white")

# PNG
scale = args.tile_um / args.pixel_um
image_width, image_height = int(columns * scale), int(rows * scale)
gap = 8


def colour(value):
    if value is None:
        return (110, 110, 110)
    share = max(0.0, min(1.0, value))
    return (int(255 * share), int(255 * (1 - abs(2 * share - 1))), int(255 * (1 - share)))


def outlined(x, y):
    for left, bottom, right, top in regions.values():
        near_x = abs(x - left) < args.pixel_um or abs(x - right) < args.pixel_um
        near_y = abs(y - bottom) < args.pixel_um or abs(y - top) < args.pixel_um
        if (near_x and bottom <= y <= top) or (near_y and left <= x <= right):
            return True
    return False


raw = bytearray()
for pixel_row in range(image_height):
    y = (image_height - 1 - pixel_row + 0.5) * args.pixel_um
    row = min(rows - 1, int(y // args.tile_um))
    raw.append(0)
    for panel, grid in enumerate((density, use)):
        for pixel_column in range(image_width):
            x = (pixel_column + 0.5) * args.pixel_um
            column = min(columns - 1, int(x // args.tile_um))
            value = grid[row][column]
            if panel == 1 and density[row][column] is None:
                value = None if value == 0 else value
            raw += bytes((255, 255, 255) if outlined(x, y) else colour(value))
        if panel == 0:
            raw += bytes((0, 0, 0)) * gap


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.png, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", 2 * image_width + gap, image_height, 8, 2, 0, 0, 0)))
    file.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
    file.write(chunk(b"IEND", b""))
Path(args.report).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
