import argparse
import math
import re
import sys
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("folders", nargs="+", help="drc folders of signoff runs, each with its window*.gds")
parser.add_argument("--def", dest="def_file", required=True, help="final DEF, whose DIEAREA gives the die")
parser.add_argument("--window-um", type=float, default=10.0)
parser.add_argument("--report", required=True)
args = parser.parse_args()


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# DIE
text = Path(args.def_file).read_text() if Path(args.def_file).exists() else ""
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
if not units or not area:
    fail(f"{args.def_file} gives no UNITS and rectangular DIEAREA")
left, bottom, right, top = (int(value) / int(units.group(1)) for value in area.groups())
if left != 0 or bottom != 0:
    fail(f"the die of {args.def_file} does not start at the origin")
die = (right, top)

# WINDOW GRID
# The die is cut into equal tiles of about 10 um on each axis.
columns = math.ceil(die[0] / args.window_um)
rows = math.ceil(die[1] / args.window_um)
tile_width = die[0] / columns
tile_height = die[1] / rows


# A window's GDS holds whole cells and wires that touch it, plus straps and
# layers that run far past it, so the tile is read at the median centre of the
# layers that stay within two tiles on both axes.
def window_tile(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    centres = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() <= 2 * tile_width and box.height() <= 2 * tile_height:
            centres.append(((box.left + box.right) / 2, (box.bottom + box.top) / 2))
    if len(centres) < 3:
        fail(f"{path}: fewer than three layers stay within the window")
    x = sorted(centre[0] for centre in centres)[len(centres) // 2]
    y = sorted(centre[1] for centre in centres)[len(centres) // 2]
    if not (0 <= x < die[0] and 0 <= y < die[1]):
        fail(f"{path}: window centre ({x:.2f}, {y:.2f}) lies outside the die")
    return int(x // tile_width), int(y // tile_height)


checked = {}
lines = []
for folder in args.folders:
    windows = sorted(Path(folder).glob("window*.gds"))
    if not windows:
        fail(f"{folder} holds no window GDS")
    tiles = {window_tile(path) for path in windows}
    new = tiles - set(checked)
    for tile in tiles:
        checked.setdefault(tile, folder)
    lines.append(f"{folder}: {len(windows)} windows, {len(new)} not checked before")

total = columns * rows
lines.append(f"{len(checked)} of {total} windows checked ({columns} columns of {tile_width:.3f} um, "
             f"{rows} rows of {tile_height:.3f} um)")
lines.append("")
lines.append("map, north at the top: X checked, . not checked")
for row in reversed(range(rows)):
    lines.append(f"{row:3d} " + "".join("X" if (column, row) in checked else "." for column in range(columns)))
missing = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in checked]
if missing:
    lines.append("")
    lines.append("not checked (column, row): " + " ".join(f"({column},{row})" for column, row in missing))
Path(args.report).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
