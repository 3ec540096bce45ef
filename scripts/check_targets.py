import argparse
import gzip
import json
import re
import sys
from collections import Counter
from pathlib import Path

import odb

SLVT_LIMIT = 28.0               # percent of the standard cells
START_UTILIZATION = 52.0        # percent, cells and macros of the synthesized netlist over the core
START_TOLERANCE = 0.5           # points below the target
MACROS = {"fakeram_256x64", "fakeregfile_128x64"}

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--setup", required=True)
parser.add_argument("--floorplan-report", required=True)
args = parser.parse_args()

failures = []


def result(passed, text):
    print(("PASS  " if passed else "FAIL  ") + text)
    if not passed:
        failures.append(text)


def finish():
    print(f"{len(failures)} failed")
    sys.exit(1 if failures else 0)


def listed(name):
    path = Path(args.setup, name)
    if not path.is_file():
        result(False, f"list {path} exists")
        finish()
    return {line.split()[0] for line in path.read_text().splitlines() if line.strip()}


def some(names):
    names = sorted(names)
    return ", ".join(names[:4]) + (" and more" if len(names) > 4 else "")


# INPUTS
for path in (args.odb, args.floorplan_report):
    if not Path(path).is_file():
        result(False, f"input {path} exists")
        finish()
db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
masters = Counter(inst.getMaster().getName() for inst in block.getInsts())

dont_use = listed("dont_use.txt")
taps = listed("tap_cells.txt")
fill = listed("fill_cells.txt")
ties = listed("tie_cells.txt")
clock_cells = listed("clock_buffers.txt") | listed("clock_inverters.txt")
hold = listed("hold_cells.txt")
liberty_cells = set()
for library in listed("libs_WC.txt"):
    opener = gzip.open if library.endswith(".gz") else open
    with opener(library, "rt") as file:
        liberty_cells.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", file.read(), re.MULTILINE))

# SLVT SHARE
# Every instance counts except macros and the physical cells (taps, fill and decap).
counted = {name: n for name, n in masters.items() if name not in MACROS and name not in taps and name not in fill}
cells = sum(counted.values())
slvt = sum(n for name, n in counted.items() if name.endswith("_ASAP7_75t_SL"))
share = 100.0 * slvt / cells if cells else 100.0
result(cells > 0 and share <= SLVT_LIMIT,
       f"SLVT share {share:.2f}% ({slvt:,} of {cells:,} standard cells, taps, fill and decap left out), "
       f"limit {SLVT_LIMIT:.0f}%")

# UTILIZATION
with open(args.floorplan_report) as file:
    floorplan = json.load(file)
core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu ** 2
start = floorplan["start_utilization_pct"]
recomputed = 100.0 * (floorplan["cell_area_um2"] + floorplan["macro_area_um2"]) / core_area
result(START_UTILIZATION - START_TOLERANCE <= start <= START_UTILIZATION and abs(recomputed - start) < 0.01,
       f"start utilization {start:.2f}% (floorplan report; {recomputed:.2f}% over this core), "
       f"limit {START_UTILIZATION - START_TOLERANCE:.1f} to {START_UTILIZATION:.1f}%")
placed_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                  if inst.getMaster().getName() not in fill) / dbu ** 2
print(f"NOTE  placed utilization {100.0 * placed_area / core_area:.2f}% (cells, taps and macros over "
      f"{core_area:,.1f} um2 of core, fill and decap left out), no limit")

# LISTED CELLS
barred = {name for name in masters if name in dont_use}
kinds = Counter()
unlisted = set()
for name, n in masters.items():
    for kind, members in (("macro", MACROS), ("tap", taps), ("fill", fill), ("tie", ties),
                          ("standard", liberty_cells | clock_cells | hold)):
        if name in members:
            kinds[kind] += n
            break
    else:
        unlisted.add(name)
result(not barred, f"listed cells: {sum(masters[name] for name in barred):,} instances of don't-use cells, "
       f"limit 0" + (f" ({some(barred)})" if barred else ""))
result(not unlisted, f"listed cells: {sum(masters[name] for name in unlisted):,} instances of cells on no list "
       f"and in no Liberty file, limit 0" + (f" ({some(unlisted)})" if unlisted else ""))
print("NOTE  " + ", ".join(f"{n:,} {kind}" for kind, n in kinds.most_common()) + f" instances of {len(masters)} cells")
finish()
