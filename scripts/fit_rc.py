import argparse
import math
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

measure = commands.add_parser("measure", help="routed length, vias, extracted R and C of every net (openroad -python)")
measure.add_argument("--db", required=True, help="routed database")
measure.add_argument("--spef", help="extracted SPEF to read, in place of a fresh extraction")
measure.add_argument("--rules", help="extraction rules for a fresh extraction")
measure.add_argument("--spef-out", help="where the fresh extraction is written")
measure.add_argument("--vias", help="kit table whose via resistances the fresh extraction takes")
measure.add_argument("--threads", type=int, default=4)
measure.add_argument("--out", required=True)

estimate = commands.add_parser("estimate", help="global-route estimate of every net with a table (openroad -python)")
estimate.add_argument("--setup", required=True, help="flow set-up folder")
estimate.add_argument("--db", required=True, help="database with global route guides")
estimate.add_argument("--table", required=True, help="set_layer_rc and set_wire_rc table")
estimate.add_argument("--spef-out", required=True)
estimate.add_argument("--threads", type=int, default=4)
estimate.add_argument("--out", required=True)

layers = commands.add_parser("layers", help="per-layer fit of the extraction, against a table")
layers.add_argument("--nets", required=True, help="output of measure")
layers.add_argument("--table", required=True, help="table to judge")
layers.add_argument("--write", help="write the fitted table here")
layers.add_argument("--base", help="kit table whose other lines the fitted table keeps (M1, M8, M9, V7, V8)")
layers.add_argument("--generator", default="make rc_fit", help="the command named in the fitted table")
layers.add_argument("--run", default="", help="run named in the fitted table")
layers.add_argument("--limit-pct", type=float, default=5.0)
layers.add_argument("--report", required=True)

nets = commands.add_parser("nets", help="estimated against extracted capacitance, per net")
nets.add_argument("--nets", required=True, help="output of measure")
nets.add_argument("--estimate", required=True, help="output of estimate")
nets.add_argument("--label", required=True, help="name of the table in the report")
nets.add_argument("--model", help="coupling model to apply on top of the table's estimate")
nets.add_argument("--table", help="table that the estimate used, needed with --model")
nets.add_argument("--run", default="", help="run judged, to mark a model judged on its own run")
nets.add_argument("--min-length", type=float, default=20.0)
nets.add_argument("--limit-pct", type=float, default=10.0)
nets.add_argument("--share-pct", type=float, default=90.0)
nets.add_argument("--report", required=True)

split = commands.add_parser("split", help="each net's estimate error split into length, layers, vias and coupling")
split.add_argument("--nets", required=True, help="output of measure")
split.add_argument("--estimate", required=True, help="output of estimate")
split.add_argument("--table", required=True, help="table that the estimate used")
split.add_argument("--label", required=True)
split.add_argument("--min-length", type=float, default=20.0)
split.add_argument("--limit-pct", type=float, default=10.0)
split.add_argument("--report", required=True)

model = commands.add_parser("model", help="fit the coupling model to a routed run's extraction")
model.add_argument("--nets", required=True, help="output of measure")
model.add_argument("--estimate", required=True, help="output of estimate, on the same run's global route")
model.add_argument("--table", required=True, help="table that the estimate used")
model.add_argument("--terms", nargs="+", default=["occupancy"], choices=["occupancy", "adjacent", "vias", "runs"])
model.add_argument("--min-length", type=float, default=20.0)
model.add_argument("--limit-pct", type=float, default=10.0)
model.add_argument("--write", help="write the fitted model here")
model.add_argument("--generator", default="make rc_model")
model.add_argument("--run", default="")
model.add_argument("--report", required=True)

fanout = commands.add_parser("fanout", help="mean extracted wire capacitance by fanout (openroad -python)")
fanout.add_argument("--db", required=True, help="routed database")
fanout.add_argument("--nets", required=True, help="output of measure on the same database")
fanout.add_argument("--min-nets", type=int, default=30, help="fewest nets for a fanout of its own in the table")
fanout.add_argument("--write", help="write the table here")
fanout.add_argument("--generator", default="make wire_load")
fanout.add_argument("--run", default="")
fanout.add_argument("--report", required=True)
args = parser.parse_args()

METALS = [f"M{number}" for number in range(1, 10)]
CUTS = [f"V{number}" for number in range(1, 9)]
FIT_METALS = ["M2", "M3", "M4", "M5", "M6", "M7"]
FIT_CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]
FEATURES = ["length", "occupancy", "adjacent", "over_macro", "parallel"]


def plain(name):
    return name.replace("\\", "")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# SPEF
# Returns each net's total capacitance (fF, coupling included), the sum of its
# resistors (ohm) and its coupling capacitance (fF). Names lose their escapes.
def read_spef(path):
    scale = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
    ohms = {"OHM": 1.0, "KOHM": 1e3}
    cap_unit = res_unit = None
    names = {}
    result = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_unit = float(value) * scale[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_unit = float(value) * ohms[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(maxsplit=1)
                names[key] = plain(name.strip())
            elif line.startswith("*D_NET"):
                _, name, total = line.split()
                net = names.get(name, plain(name))
                result[net] = [float(total) * cap_unit, 0.0, 0.0]
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*CONN"):
                section = "net"
            elif line.startswith("*END"):
                section = net = None
            elif section == "res" and line.strip():
                result[net][1] += float(line.split()[3]) * res_unit
            elif section == "cap" and len(line.split()) == 4:
                result[net][2] += float(line.split()[3]) * cap_unit
    if cap_unit is None or res_unit is None or not result:
        raise SystemExit(f"{path} has no units or no nets")
    return result


# TABLE
def read_table(path):
    table = {"layer": {}, "via": {}, "wire": {}}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
            continue
        options = {}
        index = 1
        while index < len(words):
            if words[index] in ("-signal", "-clock", "-data"):
                options["kind"] = words[index][1:]
                index += 1
            else:
                options[words[index][1:]] = words[index + 1]
                index += 2
        if words[0] == "set_wire_rc":
            table["wire"][options["kind"]] = (float(options["resistance"]), float(options["capacitance"]))
        elif "layer" in options:
            table["layer"][options["layer"]] = (float(options["resistance"]), float(options.get("capacitance", "nan")))
        else:
            table["via"][options["via"]] = float(options["resistance"])
    return table


def read_tsv(path):
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:]]


def routed_length(row):
    return sum(float(row[f"length_{metal}"]) for metal in METALS)


def quantile(values, fraction):
    return values[min(len(values) - 1, int(fraction * len(values)))]


# MODEL FILE
# Tcl array lines, set rc_model(KEY) VALUE, so that a flow script can source it too.
def read_model(path):
    found = re.findall(r"^set rc_model\((\S+)\) (.+)$", Path(path).read_text(), re.M)
    if not found:
        raise SystemExit(f"{path} holds no rc_model values")
    values = {}
    for key, value in found:
        value = value.strip().strip("{}")
        try:
            values[key] = float(value)
        except ValueError:
            values[key] = value
    values["terms"] = values.get("terms", "occupancy").split()
    return values


# The model keeps the table's own estimate per layer and scales it by the
# occupancy of the net's global-route cells, so a spoiled table still shows.
def regressors(row, table, terms):
    base = {metal: table["layer"][metal][1] * float(row[f"length_{metal}"]) for metal in FIT_METALS}
    columns = {f"scale,{metal}": base[metal] for metal in FIT_METALS}
    if "occupancy" in terms:
        for metal in FIT_METALS:
            columns[f"occupancy,{metal}"] = base[metal] * float(row[f"occupancy_{metal}"])
        # With the adjacent term, the density on the layers above and below takes
        # one coefficient a layer in place of one for all.
        if "adjacent" in terms:
            for metal in FIT_METALS:
                columns[f"adjacent,{metal}"] = base[metal] * float(row[f"adjacent_{metal}"])
        else:
            columns["adjacent"] = sum(base[metal] * float(row[f"adjacent_{metal}"]) for metal in FIT_METALS)
        columns["over_macro"] = sum(base[metal] * float(row[f"over_macro_{metal}"]) for metal in FIT_METALS)
    if "vias" in terms:
        for cut in FIT_CUTS:
            columns[f"via,{cut}"] = float(row[f"vias_{cut}"])
    if "runs" in terms:
        columns["parallel"] = sum(base[metal] * float(row[f"parallel_{metal}"]) for metal in FIT_METALS)
    return columns


# MEASURE
if args.command == "measure":
    import odb
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.evalTclString(f"set_thread_count {args.threads}")
    design.readDb(args.db)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    spef = args.spef
    if not spef:
        if not args.rules or not args.spef_out or not args.vias:
            raise SystemExit("measure needs --spef, or --rules, --vias and --spef-out")

        # The technology LEF gives the cuts no resistance, so they take the kit's
        # table, in ohm, as sign-off's extraction does.
        for cut, resistance in read_table(args.vias)["via"].items():
            tech.getDB().getTech().findLayer(cut).setResistance(1e3 * resistance)
        design.evalTclString("define_process_corner -ext_model_index 0 rules")
        design.evalTclString(f"extract_parasitics -ext_model_file {args.rules}")
        Path(args.spef_out).parent.mkdir(parents=True, exist_ok=True)
        design.evalTclString(f"write_spef {args.spef_out}")
        spef = args.spef_out
    extracted = read_spef(spef)

    # ROUTED LENGTH AND VIAS
    # Lengths run between the path points of each layer. Patches (RECT) add no length.
    decoder_type = odb.dbWireDecoder
    starts = (decoder_type.PATH, decoder_type.JUNCTION, decoder_type.SHORT, decoder_type.VWIRE)
    rows = []
    missing = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        length = dict.fromkeys(METALS, 0)
        vias = dict.fromkeys(CUTS, 0)
        decoder = decoder_type()
        decoder.begin(wire)
        layer = None
        last = None
        while True:
            operation = decoder.next()
            if operation == decoder_type.END_DECODE:
                break
            if operation in starts:
                layer = decoder.getLayer().getName()
                last = None
            elif operation in (decoder_type.POINT, decoder_type.POINT_EXT):
                point = decoder.getPoint() if operation == decoder_type.POINT else decoder.getPoint_ext()
                if last is not None:
                    length[layer] += abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = (point[0], point[1])
            elif operation in (decoder_type.VIA, decoder_type.TECH_VIA):
                via = decoder.getVia() if operation == decoder_type.VIA else decoder.getTechVia()
                bottom = via.getBottomLayer().getName()
                top = via.getTopLayer().getName()
                vias["V" + bottom[1:]] += 1
                layer = top if layer == bottom else bottom
        name = plain(net.getName())
        if name not in extracted:
            missing += 1
            continue
        capacitance, resistance, coupling = extracted[name]
        clock = net.getSigType() == "CLOCK" or any(iterm.getMTerm().getSigType() == "CLOCK" for iterm in net.getITerms())
        kind = "clock" if clock else "signal"
        rows.append([name, kind] + [f"{length[metal] / dbu:.3f}" for metal in METALS] +
                    [str(vias[cut]) for cut in CUTS] + [f"{resistance:.4f}", f"{capacitance:.6f}", f"{coupling:.6f}"])
    if missing:
        raise SystemExit(f"{missing} routed nets of {args.db} are not in {spef}")
    if not rows:
        raise SystemExit(f"{args.db} has no routed net")
    header = ["net", "kind"] + [f"length_{metal}" for metal in METALS] + [f"vias_{cut}" for cut in CUTS] + \
        ["resistance_ohm", "capacitance_ff", "coupling_ff"]
    Path(args.out).write_text("\t".join(header) + "\n" + "".join("\t".join(row) + "\n" for row in rows))
    print(f"{len(rows)} routed nets measured from {args.db} and {spef}")

# ESTIMATE
elif args.command == "estimate":
    import bisect
    from openroad import Design, Tech, Timing

    tech = Tech()
    design = Design(tech)
    design.evalTclString(f"set_thread_count {args.threads}")
    design.evalTclString(f"source {args.setup}/setup.tcl")
    for library in design.evalTclString("join $setup(libs,WC) \\n").split("\n"):
        design.evalTclString(f"read_liberty {library}")
    design.readDb(args.db)
    if design.evalTclString("grt::have_routes") != "1":
        raise SystemExit(f"{args.db} holds no global route guides")
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    timing = Timing(design)
    scene = timing.getCorners()[0]
    nets = [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]

    # LENGTH PER LAYER AS THE ESTIMATE SEES IT
    # One estimate per layer with 1 fF/um on that layer alone gives the length that
    # the estimate puts there, pin stubs included.
    design.evalTclString(f"source {args.table}")
    table = read_table(args.table)
    routing = [metal for metal in METALS if metal in table["layer"]]
    lengths = {}
    for target in [None] + FIT_METALS:
        for metal in routing:
            design.evalTclString(f"set_layer_rc -layer {metal} -capacitance {1.0 if metal == target else 1e-10}")
        design.evalTclString("estimate_parasitics -global_routing")
        lengths[target] = [timing.getNetCap(net, scene, Timing.Max) * 1e15 for net in nets]
    pins = lengths.pop(None)

    design.evalTclString(f"source {args.table}")
    Path(args.spef_out).parent.mkdir(parents=True, exist_ok=True)
    design.evalTclString(f"estimate_parasitics -global_routing -spef_file {args.spef_out}")
    estimated = read_spef(args.spef_out)

    # GUIDE CELLS
    # Occupancy is the number of other nets with a guide in the cell over the cell's
    # tracks, on the net's own layer and on the layers above and below it.
    grid = block.getGCellGrid()
    edges_x = list(grid.getGridX())
    edges_y = list(grid.getGridY())
    size_x = len(edges_x)
    die = block.getDieArea()
    db_tech = tech.getDB().getTech()
    horizontal = {}
    tracks = {}
    for metal in METALS:
        layer = db_tech.findLayer(metal)
        horizontal[metal] = layer.getDirection() == "HORIZONTAL"
        track_grid = block.findTrackGrid(layer)
        if track_grid is None:
            tracks[metal] = math.inf
            continue
        if horizontal[metal]:
            count, span, cell = len(track_grid.getGridY()), die.dy(), edges_y[1] - edges_y[0]
        else:
            count, span, cell = len(track_grid.getGridX()), die.dx(), edges_x[1] - edges_x[0]
        tracks[metal] = count / span * cell

    def cells_of(box):
        low_x = bisect.bisect_right(edges_x, box.xMin()) - 1
        high_x = bisect.bisect_right(edges_x, box.xMax() - 1) - 1
        low_y = bisect.bisect_right(edges_y, box.yMin()) - 1
        high_y = bisect.bisect_right(edges_y, box.yMax() - 1) - 1
        return [y * size_x + x for x in range(low_x, high_x + 1) for y in range(low_y, high_y + 1)]

    macro_cells = set()
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            macro_cells.update(cells_of(inst.getBBox()))

    guides = {}
    usage = {metal: {} for metal in METALS}
    through = {metal: {} for metal in METALS}
    for net in nets:
        by_layer = {}
        for guide in net.getGuides():
            by_layer.setdefault(guide.getLayer().getName(), set()).update(cells_of(guide.getBox()))
        guides[net.getName()] = by_layer
        for metal, cells in by_layer.items():
            step = 1 if horizontal[metal] else size_x
            for cell in cells:
                usage[metal][cell] = usage[metal].get(cell, 0) + 1
                if cell - step in cells or cell + step in cells:
                    through[metal][cell] = through[metal].get(cell, 0) + 1

    def density(metal, cell):
        return usage[metal].get(cell, 0) / tracks[metal] if metal in usage else 0.0

    # ROWS
    header = ["net", "wire_ff", "pins_ff", "center_x", "center_y"] + \
        [f"{feature}_{metal}" for feature in FEATURES for metal in FIT_METALS] + [f"vias_{cut}" for cut in FIT_CUTS]
    rows = []
    for index, net in enumerate(nets):
        name = plain(net.getName())
        if name not in estimated:
            continue
        wire = estimated[name][0]
        by_layer = guides[net.getName()]
        values = {f"length_{metal}": lengths[metal][index] - pins[index] for metal in FIT_METALS}
        for position, metal in enumerate(FIT_METALS):
            cells = by_layer.get(metal, ())
            own = 1 / tracks[metal]
            below, above = METALS[METALS.index(metal) - 1], METALS[METALS.index(metal) + 1]
            runs = [cell for cell in cells if through[metal].get(cell, 0) and
                    (cell - (1 if horizontal[metal] else size_x) in cells or
                     cell + (1 if horizontal[metal] else size_x) in cells)]
            count = max(len(cells), 1)
            values[f"occupancy_{metal}"] = sum(density(metal, cell) - own for cell in cells) / count
            values[f"adjacent_{metal}"] = sum(density(below, cell) + density(above, cell) for cell in cells) / 2 / count
            values[f"over_macro_{metal}"] = sum(cell in macro_cells for cell in cells) / count
            values[f"parallel_{metal}"] = sum((through[metal][cell] - 1) / tracks[metal] for cell in runs) / max(len(runs), 1)
        stacks = {}
        for metal, cells in by_layer.items():
            for cell in cells:
                stacks.setdefault(cell, set()).add(metal)
        for cut in FIT_CUTS:
            below, above = f"M{cut[1:]}", f"M{int(cut[1:]) + 1}"
            values[f"vias_{cut}"] = sum(below in layers and above in layers for layers in stacks.values())
        if stacks:
            values["center_x"] = sum(cell % size_x for cell in stacks) / len(stacks) * (edges_x[1] - edges_x[0]) / dbu
            values["center_y"] = sum(cell // size_x for cell in stacks) / len(stacks) * (edges_y[1] - edges_y[0]) / dbu
        else:
            values["center_x"] = values["center_y"] = 0.0
        values.update(net=name, wire_ff=wire, pins_ff=pins[index])
        rows.append("\t".join(values[column] if column == "net" else f"{values[column]:.4f}" if
                              isinstance(values[column], float) else str(values[column]) for column in header) + "\n")

    # The per-layer lengths must add up to the table's own estimate.
    model_wire = [sum(table["layer"][metal][1] * (lengths[metal][index] - pins[index]) for metal in FIT_METALS)
                  for index in range(len(nets))]
    total_wire = sum(estimated[plain(net.getName())][0] for net in nets if plain(net.getName()) in estimated)
    if abs(sum(model_wire) / total_wire - 1) > 0.01:
        raise SystemExit(f"layer lengths give {sum(model_wire):.0f} fF against the estimate's {total_wire:.0f} fF")
    Path(args.out).write_text("\t".join(header) + "\n" + "".join(rows))
    print(f"{len(rows)} nets estimated on {args.db} with {args.table}")

# LAYERS
elif args.command == "layers":
    import numpy

    measured = [row for row in read_tsv(args.nets) if row["kind"] == "signal"]
    clocks = [row for row in read_tsv(args.nets) if row["kind"] == "clock"]
    metals = [metal for metal in METALS if any(float(row[f"length_{metal}"]) > 0 for row in measured)]
    cuts = [cut for cut in CUTS if any(int(row[f"vias_{cut}"]) > 0 for row in measured)]
    missing = [metal for metal in FIT_METALS if metal not in metals]
    if missing:
        fail(f"no signal wire on {' '.join(missing)} in {args.nets}")

    # LEAST-SQUARES FIT
    # Every signal net's extracted total R and C is fitted against its routed
    # length on each layer and its via count on each cut layer, with no constant.
    columns = [f"length_{metal}" for metal in metals] + [f"vias_{cut}" for cut in cuts]
    matrix = numpy.array([[float(row[column]) for column in columns] for row in measured])
    fits = {}
    for quantity, unit in (("resistance", "ohm"), ("capacitance", "ff")):
        target = numpy.array([float(row[f"{quantity}_{unit}"]) for row in measured])
        solution, _, rank, _ = numpy.linalg.lstsq(matrix, target, rcond=None)
        if rank < len(columns):
            fail(f"the {quantity} fit is singular ({rank} of {len(columns)} columns)")
        residual = target - matrix @ solution
        degrees = len(target) - len(columns)
        covariance = numpy.linalg.inv(matrix.T @ matrix) * (residual @ residual) / degrees
        error = numpy.sqrt(numpy.diag(covariance))
        explained = 1 - (residual @ residual) / ((target - target.mean()) @ (target - target.mean()))
        fits[quantity] = (dict(zip(columns, solution)), dict(zip(columns, error)), explained)

    # WIRE AVERAGES
    # The placement estimate knows no layers, so its wire values are the extracted
    # totals over the routed length, vias included.
    averages = {}
    for kind, rows in (("signal", measured), ("clock", clocks)):
        length = sum(float(row[f"length_{metal}"]) for row in rows for metal in METALS)
        if length == 0:
            fail(f"no routed {kind} net in {args.nets}")
        averages[kind] = (sum(float(row["resistance_ohm"]) for row in rows) / length,
                          sum(float(row["capacitance_ff"]) for row in rows) / length)

    # FITTED TABLE
    if args.write:
        kept = read_table(args.base)
        text = [f"# Generated by {args.generator} (scripts/fit_rc.py layers) from the extraction of {args.run}.",
                "# M2 to M7 and V1 to V6 are fitted to this block, the other lines are the kit's.",
                "# Resistance in kohm/um and kohm, capacitance in fF/um."]
        for metal in METALS:
            if metal in FIT_METALS:
                column = f"length_{metal}"
                resistance = fits["resistance"][0][column] / 1e3
                capacitance = fits["capacitance"][0][column]
            elif metal in kept["layer"]:
                resistance, capacitance = kept["layer"][metal]
            else:
                continue
            cap_text = "" if math.isnan(capacitance) else f" -capacitance {capacitance:.5E}"
            text.append(f"set_layer_rc -layer {metal} -resistance {resistance:.5E}{cap_text}")
        for kind in ("signal", "clock"):
            text.append(f"set_wire_rc -{kind} -resistance {averages[kind][0] / 1e3:.5E} "
                        f"-capacitance {averages[kind][1]:.5E}")
        for cut in CUTS:
            column = f"vias_{cut}"
            if column in fits["resistance"][0] and cut in FIT_CUTS:
                resistance = max(fits["resistance"][0][column], 0.0) / 1e3
            elif cut in kept["via"]:
                resistance = kept["via"][cut]
            else:
                continue
            text.append(f"set_layer_rc -via {cut} -resistance {resistance:.5E}")
        Path(args.write).parent.mkdir(parents=True, exist_ok=True)
        Path(args.write).write_text("\n".join(text) + "\n")

    # COMPARISON
    table = read_table(args.table)
    lines = [f"{len(measured)} signal nets, {matrix[:, :len(metals)].sum():.0f} um routed, fitted by least squares "
             f"on routed length per layer and vias per cut layer",
             f"R fit explains {100 * fits['resistance'][2]:.2f}% of the variance, C fit {100 * fits['capacitance'][2]:.2f}%",
             f"table judged: {args.table}",
             "",
             f"{'layer':<6} {'R fit':>9} {'+-':>6} {'R table':>9} {'dev':>8}   "
             f"{'C fit':>8} {'+-':>6} {'C table':>8} {'dev':>8}",
             f"{'':<6} {'ohm/um':>9} {'':>6} {'ohm/um':>9} {'%':>8}   {'fF/um':>8} {'':>6} {'fF/um':>8} {'%':>8}"]
    misses = []
    for metal in FIT_METALS:
        column = f"length_{metal}"
        resistance = fits["resistance"][0][column]
        capacitance = fits["capacitance"][0][column]
        table_resistance, table_capacitance = table["layer"].get(metal, (math.nan, math.nan))
        table_resistance *= 1e3
        deviation_r = 100 * (table_resistance / resistance - 1)
        deviation_c = 100 * (table_capacitance / capacitance - 1)
        for quantity, deviation in (("R", deviation_r), ("C", deviation_c)):
            if not abs(deviation) <= args.limit_pct:
                misses.append(f"{metal} {quantity} {deviation:+.1f}%")
        lines.append(f"{metal:<6} {resistance:9.2f} {fits['resistance'][1][column]:6.2f} {table_resistance:9.2f} "
                     f"{deviation_r:+8.1f}   {capacitance:8.4f} {fits['capacitance'][1][column]:6.4f} "
                     f"{table_capacitance:8.4f} {deviation_c:+8.1f}")
    lines += ["", f"{'via':<6} {'R fit':>9} {'R table':>9} {'C fit':>8}", f"{'':<6} {'ohm':>9} {'ohm':>9} {'fF':>8}"]
    for cut in cuts:
        column = f"vias_{cut}"
        lines.append(f"{cut:<6} {fits['resistance'][0][column]:9.2f} {1e3 * table['via'].get(cut, math.nan):9.2f} "
                     f"{fits['capacitance'][0][column]:8.4f}")
    lines += ["", f"{'wire':<6} {'R':>9} {'R table':>9} {'C':>8} {'C table':>8}",
              f"{'':<6} {'ohm/um':>9} {'ohm/um':>9} {'fF/um':>8} {'fF/um':>8}"]
    for kind in ("signal", "clock"):
        table_resistance, table_capacitance = table["wire"].get(kind, (math.nan, math.nan))
        lines.append(f"{kind:<6} {averages[kind][0]:9.2f} {1e3 * table_resistance:9.2f} {averages[kind][1]:8.4f} "
                     f"{table_capacitance:8.4f}")
    if args.write:
        lines += ["", f"fitted table written to {args.write}"]

    if misses:
        lines.append(f"FAIL  layers outside {args.limit_pct:g}%: {', '.join(misses)}")
    else:
        lines.append(f"PASS  every layer's R and C within {args.limit_pct:g}%")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if misses else 0)

# NETS
elif args.command == "nets":
    measured = read_tsv(args.nets)
    estimated = {row["net"]: row for row in read_tsv(args.estimate)}
    notes = []
    if args.model:
        if not args.table:
            raise SystemExit("nets --model needs the --table that the estimate used")
        coupling_model = read_model(args.model)
        table = read_table(args.table)
        moved = [f"{metal} {100 * (table['layer'][metal][1] / coupling_model[f'table,{metal}'] - 1):+.1f}%"
                 for metal in FIT_METALS if abs(table["layer"][metal][1] / coupling_model[f"table,{metal}"] - 1) > 0.005]
        notes.append(f"estimate: {args.table} with the coupling model {args.model} "
                     f"({' '.join(coupling_model['terms'])}), fitted on {coupling_model.get('run', 'an unnamed run')}")
        if moved:
            notes.append(f"the model was fitted on another table (C {', '.join(moved)}), so it must be fitted again")
        if args.run and args.run == coupling_model.get("run"):
            notes.append("in-sample: the model was fitted on this run, so the figure below proves nothing by itself")
    judged = 0
    inside_total = 0
    inside_wire = 0
    inside_table = 0
    absent = []
    errors = []
    for row in measured:
        length = routed_length(row)
        if length <= args.min_length:
            continue
        judged += 1
        estimate = estimated.get(row["net"])
        if estimate is None:
            absent.append(row["net"])
            continue
        extracted_wire = float(row["capacitance_ff"])
        pins = float(estimate["pins_ff"])
        table_wire = float(estimate["wire_ff"])
        wire = table_wire
        if args.model:
            wire = sum(coupling_model[key] * value
                       for key, value in regressors(estimate, table, coupling_model["terms"]).items())
        error_total = 100 * ((wire + pins) / (extracted_wire + pins) - 1)
        error_wire = 100 * (wire / extracted_wire - 1)
        errors.append((error_total, error_wire, row["net"], length))
        inside_total += abs(error_total) <= args.limit_pct
        inside_wire += abs(error_wire) <= args.limit_pct
        inside_table += abs(100 * ((table_wire + pins) / (extracted_wire + pins) - 1)) <= args.limit_pct
    if judged == 0:
        fail(f"no net over {args.min_length:g} um in {args.nets}")
    share_total = 100 * inside_total / judged
    share_wire = 100 * inside_wire / judged
    ordered = sorted(value[0] for value in errors)

    lines = [f"table {args.label}: {judged} nets over {args.min_length:g} um routed"] + notes + \
            [f"net capacitance (wire and pins) within {args.limit_pct:g}%: {inside_total} nets, {share_total:.1f}%",
             f"wire capacitance alone within {args.limit_pct:g}%: {inside_wire} nets, {share_wire:.1f}%",
             f"net capacitance error: 5th percentile {quantile(ordered, 0.05):+.1f}%, median "
             f"{quantile(ordered, 0.5):+.1f}%, 95th percentile {quantile(ordered, 0.95):+.1f}%"]
    if args.model:
        lines.append(f"the table's estimate alone: {inside_table} nets, {100 * inside_table / judged:.1f}%")
    if absent:
        lines.append(f"{len(absent)} nets have no estimate and count as misses, first {absent[0]}")
    lines.append("")
    lines.append("largest errors (net capacitance %, wire %, routed um)")
    for error_total, error_wire, name, length in sorted(errors, key=lambda value: -abs(value[0]))[:10]:
        lines.append(f"  {error_total:+7.1f} {error_wire:+7.1f} {length:8.1f}  {name}")
    passed = share_total >= args.share_pct
    lines.append(("PASS" if passed else "FAIL") +
                 f"  {share_total:.1f}% of nets within {args.limit_pct:g}%, against {args.share_pct:g}%")
    if args.model and moved:
        lines.append(f"FAIL  {args.model} belongs to another table")
        passed = False
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if passed else 1)

# SPLIT
# Each judged net's error (estimate less extraction) is taken apart in this order:
#   length    guide length against routed length, at the guides' layer mix
#   layers    the guides' layer mix against the routed one
#   table     the table against a fit of this extraction, on the routed layers
#   vias      the fit's capacitance per via (V1 is the pin access), which the estimate lacks
#   coupling  what the fit leaves, which is the net's own surroundings
# The terms add up to the error. Each is given in % of the extracted net capacitance.
elif args.command == "split":
    import numpy

    measured = read_tsv(args.nets)
    estimated = {row["net"]: row for row in read_tsv(args.estimate)}
    table = read_table(args.table)
    signal = [row for row in measured if row["kind"] == "signal"]
    cuts = [cut for cut in FIT_CUTS if any(int(row[f"vias_{cut}"]) for row in signal)]
    columns = [f"length_{metal}" for metal in FIT_METALS] + [f"vias_{cut}" for cut in cuts]
    matrix = numpy.array([[float(row[column]) for column in columns] for row in signal])
    target = numpy.array([float(row["capacitance_ff"]) for row in signal])
    fitted = dict(zip(columns, numpy.linalg.lstsq(matrix, target, rcond=None)[0]))

    names = ["length", "layers", "table", "vias", "coupling", "other"]
    terms = []
    totals = []
    shares = []
    families = {}
    for row in measured:
        estimate = estimated.get(row["net"])
        if routed_length(row) <= args.min_length or estimate is None:
            continue
        extracted = float(row["capacitance_ff"])
        scale = 100 / (extracted + float(estimate["pins_ff"]))
        guide = {metal: float(estimate[f"length_{metal}"]) for metal in FIT_METALS}
        routed = {metal: float(row[f"length_{metal}"]) for metal in FIT_METALS}
        table_c = {metal: table["layer"][metal][1] for metal in FIT_METALS}
        on_guides = sum(table_c[metal] * guide[metal] for metal in FIT_METALS)
        ratio = sum(routed.values()) / sum(guide.values()) if sum(guide.values()) > 0 else 1.0
        on_routes = sum(table_c[metal] * routed[metal] for metal in FIT_METALS)
        fit_routes = sum(fitted[f"length_{metal}"] * routed[metal] for metal in FIT_METALS)
        via_cap = sum(fitted[f"vias_{cut}"] * int(row[f"vias_{cut}"]) for cut in cuts)
        values = [on_guides * (1 - ratio), on_guides * ratio - on_routes, on_routes - fit_routes, -via_cap,
                  fit_routes + via_cap - extracted, float(estimate["wire_ff"]) - on_guides]
        terms.append([scale * value for value in values])
        totals.append(scale * (float(estimate["wire_ff"]) - extracted))
        shares.append(float(row["coupling_ff"]) / extracted if extracted > 0 else 0.0)
        family = re.sub(r"\[\d+\]", "[]", row["net"])
        if family != row["net"]:
            families.setdefault(family, []).append(totals[-1])
    if not terms:
        fail(f"no net over {args.min_length:g} um in {args.nets} has an estimate")
    terms = numpy.array(terms)
    totals = numpy.array(totals)
    shares = numpy.array(shares)
    limit = args.limit_pct
    largest = numpy.argmax(numpy.abs(terms[:, :5]), axis=1)

    lines = [f"table {args.label}: {len(totals)} nets over {args.min_length:g} um routed, error in % of the "
             f"extracted net capacitance (wire and pins)",
             f"within {limit:g}%: {100 * (numpy.abs(totals) <= limit).mean():.1f}%, error mean "
             f"{totals.mean():+.2f}%, rms {numpy.sqrt((totals ** 2).mean()):.2f}%",
             "fit of this extraction on routed length and vias (fF/um, fF): " +
             " ".join(f"{column.split('_')[1]} {value:.4f}" for column, value in fitted.items()),
             "",
             f"{'term':<10} {'mean':>7} {'rms':>7} {'largest':>8} {'within':>8}",
             f"{'':<10} {'%':>7} {'%':>7} {'nets %':>8} {'without':>8}"]
    for index, name in enumerate(names):
        column = terms[:, index]
        biggest = f"{100 * (largest == index).mean():8.1f}" if index < 5 else f"{'':>8}"
        without = 100 * (numpy.abs(totals - column) <= limit).mean()
        lines.append(f"{name:<10} {column.mean():+7.2f} {numpy.sqrt((column ** 2).mean()):7.2f} {biggest} {without:8.1f}")
    order = numpy.argsort(-numpy.sqrt((terms[:, :5] ** 2).mean(axis=0)))
    first, second = names[order[0]], names[order[1]]
    lines += ["", f"largest contributor: {first}, rms "
              f"{numpy.sqrt((terms[:, order[0]] ** 2).mean()):.2f}% against {numpy.sqrt((terms[:, order[1]] ** 2).mean()):.2f}% "
              f"for {second}",
              "",
              "by the extraction's coupling share",
              f"{'share':<10} {'nets':>6} {'error':>7} {'coupling':>9} {'within':>7}",
              f"{'':<10} {'':>6} {'mean %':>7} {'mean %':>9} {'%':>7}"]
    for low, high in ((0.0, 0.4), (0.4, 0.5), (0.5, 0.6), (0.6, 0.7), (0.7, 0.8), (0.8, 1.01)):
        selected = (shares >= low) & (shares < high)
        if selected.any():
            lines.append(f"{low:.1f}-{min(high, 1.0):.1f}    {selected.sum():6d} {totals[selected].mean():+7.1f} "
                         f"{terms[selected, 4].mean():+9.1f} {100 * (numpy.abs(totals[selected]) <= limit).mean():7.1f}")
    lines += ["", "largest buses (nets, error rms %, within %)"]
    for family, values in sorted(families.items(), key=lambda item: -len(item[1]))[:8]:
        values = numpy.array(values)
        lines.append(f"  {family:<40} {len(values):5d} {numpy.sqrt((values ** 2).mean()):6.1f} "
                     f"{100 * (numpy.abs(values) <= limit).mean():6.1f}")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

# MODEL
# Weighted least squares on the nets that the check judges, each weighted by its
# extracted net capacitance, so that the fit minimizes relative error. Two splits
# of the die (fit on one half, judge the other) show how far the fit travels.
elif args.command == "model":
    import numpy

    if "adjacent" in args.terms and "occupancy" not in args.terms:
        fail("the adjacent term splits the occupancy term's shared one, so it needs occupancy too")
    measured = {row["net"]: row for row in read_tsv(args.nets)}
    table = read_table(args.table)
    rows = []
    for estimate in read_tsv(args.estimate):
        row = measured.get(estimate["net"])
        if row is not None and routed_length(row) > args.min_length:
            rows.append((estimate, row))
    if not rows:
        fail(f"no net over {args.min_length:g} um in both {args.nets} and {args.estimate}")
    keys = list(regressors(rows[0][0], table, args.terms))
    matrix = numpy.array([[regressors(estimate, table, args.terms)[key] for key in keys] for estimate, _ in rows])
    target = numpy.array([float(row["capacitance_ff"]) for _, row in rows])
    pins = numpy.array([float(estimate["pins_ff"]) for estimate, _ in rows])
    table_wire = numpy.array([float(estimate["wire_ff"]) for estimate, _ in rows])
    weight = 1 / (target + pins)

    def solve(selected):
        return numpy.linalg.lstsq(matrix[selected] * weight[selected, None], target[selected] * weight[selected],
                                  rcond=None)[0]

    def within(wire, selected):
        return 100 * (numpy.abs((wire[selected] + pins[selected]) / (target[selected] + pins[selected]) - 1)
                      <= args.limit_pct / 100).mean()

    everything = numpy.ones(len(rows), bool)
    solution = solve(everything)
    lines = [f"{len(rows)} nets over {args.min_length:g} um, terms {' '.join(args.terms)}, table {args.table}",
             f"table alone: {within(table_wire, everything):.1f}% within {args.limit_pct:g}%",
             f"model, fitted and judged on these nets (in-sample): {within(matrix @ solution, everything):.1f}%"]
    for axis, label in (("center_x", "west and east"), ("center_y", "south and north")):
        position = numpy.array([float(estimate[axis]) for estimate, _ in rows])
        half = position < (position.min() + position.max()) / 2
        judged = 0.0
        for part in (half, ~half):
            judged += within(matrix @ solve(part), ~part) * (~part).sum()
        lines.append(f"model fitted on one half, judged on the other ({label}): {judged / len(rows):.1f}%")
    lines += ["", f"{'coefficient':<20} {'value':>10}"]
    lines += [f"{key:<20} {value:10.4f}" for key, value in zip(keys, solution)]

    if args.write:
        text = [f"# Generated by {args.generator} (scripts/fit_rc.py model) from the extraction and global route of {args.run}.",
                "# A net's capacitance is the table's estimate on each layer times the scale, occupancy and adjacent-layer",
                "# terms of its guide cells, plus the vias on its guides (fF each) where those are fitted. Fitted again",
                "# whenever the table changes.",
                f"set rc_model(terms) {{{' '.join(args.terms)}}}",
                f"set rc_model(run) {{{args.run}}}",
                f"set rc_model(table) {args.table}"]
        text += [f"set rc_model(table,{metal}) {table['layer'][metal][1]:.5E}" for metal in FIT_METALS]
        text += [f"set rc_model({key}) {value:.5E}" for key, value in zip(keys, solution)]
        Path(args.write).parent.mkdir(parents=True, exist_ok=True)
        Path(args.write).write_text("\n".join(text) + "\n")
        lines += ["", f"model written to {args.write}"]
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

# FANOUT
# The synthesized netlist has no wires, so its timing takes each net's wire from
# this table, the mean of the routed signal nets of that fanout. Fanouts with too
# few nets share the mean of all larger fanouts, since repair has split the
# synthesized netlist's wide nets into local ones by then.
elif args.command == "fanout":
    import numpy
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(args.db)
    measured = {row["net"]: row for row in read_tsv(args.nets) if row["kind"] == "signal"}
    by_fanout = {}
    for net in design.getBlock().getNets():
        row = measured.get(plain(net.getName()))
        if row is None or net.getSigType() != "SIGNAL":
            continue
        loads = sum(iterm.isInputSignal() for iterm in net.getITerms()) + \
            sum(bterm.getIoType() == "OUTPUT" for bterm in net.getBTerms())
        if loads > 0:
            by_fanout.setdefault(loads, []).append((float(row["capacitance_ff"]), routed_length(row)))
    if not by_fanout:
        fail(f"no routed signal net of {args.db} is in {args.nets}")
    last = 0
    while len(by_fanout.get(last + 1, ())) >= args.min_nets:
        last += 1
    if last < 2:
        fail(f"fewer than {args.min_nets} routed nets of fanout 2 in {args.db}")
    rows = {count: by_fanout[count] for count in range(1, last + 1)}
    larger = [value for count, values in by_fanout.items() if count > last for value in values]
    if larger:
        rows["more"] = larger

    lines = [f"{sum(len(value) for value in by_fanout.values())} routed signal nets of {args.db}, fanout 1 to {last} "
             f"tabulated (at least {args.min_nets} nets each), larger fanouts together",
             "",
             f"{'fanout':>6} {'nets':>6} {'C mean':>8} {'length':>8}",
             f"{'':>6} {'':>6} {'fF':>8} {'um':>8}"]
    means = {}
    for count, values in rows.items():
        means[count] = numpy.mean([cap for cap, _ in values])
        label = count if count != "more" else f">{last}"
        lines.append(f"{label:>6} {len(values):6d} {means[count]:8.3f} {numpy.mean([length for _, length in values]):8.1f}")
    if args.write:
        text = [f"# Generated by {args.generator} (scripts/fit_rc.py fanout) from the extraction of {args.run}.",
                "# Mean extracted wire capacitance in fF (coupling included) of the routed signal nets by fanout.",
                "# Fanouts past wire_load(last) take wire_load(more)."]
        text += [f"set wire_load({count}) {value:.4f}" for count, value in means.items()]
        text.append(f"set wire_load(last) {last}")
        Path(args.write).parent.mkdir(parents=True, exist_ok=True)
        Path(args.write).write_text("\n".join(text) + "\n")
        lines += ["", f"table written to {args.write}"]
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
