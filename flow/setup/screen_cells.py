import argparse
import collections
import re
import subprocess
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

parser = argparse.ArgumentParser()
parser.add_argument("--platform", required=True)
parser.add_argument("--vt", nargs="+", required=True)
parser.add_argument("--scratch", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

platform = Path(args.platform)
scratch = Path(args.scratch).resolve()
scratch.mkdir(parents=True, exist_ok=True)

# DECK WITH PINNED THREADS
deck_text = (platform / "drc" / "asap7.lydrc").read_text()
if not re.search(r"^threads\(\d+\)", deck_text, re.M):
    raise SystemExit("the kit's DRC deck no longer sets threads(); check the thread pinning")
deck = scratch / "asap7_screen.lydrc"
deck.write_text(re.sub(r"^threads\(\d+\)", f"threads({args.threads})", deck_text, flags=re.M))

rows = []
for vt in args.vt:
    tag = vt[:-2]
    gds = platform / "gds" / f"asap7sc7p5t_28_{tag}_220121a.gds"
    lef = platform / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef"
    lef_text = lef.read_text()
    width = {}
    spacer = []
    for macro in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", lef_text, re.S | re.M):
        width[macro.group(1)] = float(re.search(r"SIZE ([\d.]+) BY", macro.group(2)).group(1))
        if re.search(r"CLASS CORE SPACER", macro.group(2)) and macro.group(1).startswith("FILLER"):
            spacer.append(macro.group(1))
    if not spacer:
        raise SystemExit(f"{lef}: no filler cell of class CORE SPACER")
    neighbour = max(spacer, key=lambda name: width[name])

    # ONE ROW A CELL, FILLER ON EACH SIDE
    layout = db.Layout()
    layout.read(str(gds))
    cells = sorted((cell for cell in layout.top_cells() if cell.name in width), key=lambda cell: cell.name)
    missing = sorted(set(width) - {cell.name for cell in cells})
    if missing:
        raise SystemExit(f"{gds}: no layout for {' '.join(missing)}")
    top = layout.create_cell("SCREEN")
    filler = layout.cell(neighbour)
    placed = []
    for index, cell in enumerate(cells):
        x = (index % 16) * 12.0
        y = (index // 16) * 4.0
        for part in (filler, cell, filler):
            instance = top.insert(db.CellInstArray(part.cell_index(), db.DTrans(db.DPoint(x, y)).to_itype(layout.dbu)))
            if part is cell:
                placed.append((instance.dbbox(), cell.name))
            x += width[part.name]
    row_gds = scratch / f"screen_{vt}.gds"
    layout.write(str(row_gds))

    # KIT DECK
    report = scratch / f"screen_{vt}.lyrdb"
    log = scratch / f"screen_{vt}.log"
    with open(log, "w") as stream:
        subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={row_gds}", "-rd", f"report_file={report}"],
                       stdout=stream, stderr=subprocess.STDOUT, check=True)

    # MARKERS BY CELL
    database = rdb.ReportDatabase("")
    database.load(str(report))
    counts = collections.Counter()
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name().split(":")[0].strip() or "unnamed"
        rule = rule.split()[0]
        doubled = re.fullmatch(r"(.+)\1", rule)
        if doubled:
            rule = doubled.group(1)
        owner = database.cell_by_id(item.cell_id()).name()
        if owner == "SCREEN":
            value = next(iter(item.each_value()))
            if value.is_box():
                box = value.box()
            elif value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_edge_pair():
                box = value.edge_pair().bbox()
            else:
                box = value.edge().bbox()
            centre = box.center()

            def distance(entry):
                bounds = entry[0]
                dx = max(bounds.left - centre.x, 0, centre.x - bounds.right)
                dy = max(bounds.bottom - centre.y, 0, centre.y - bounds.top)
                return dx * dx + dy * dy

            owner = min(placed, key=distance)[1]
        if owner == neighbour:
            continue
        counts[(owner, rule)] += 1
    for (cell, rule), count in sorted(counts.items()):
        rows.append(f"{cell}\t{rule}\t{count}")

Path(args.out).write_text("".join(row + "\n" for row in rows))
