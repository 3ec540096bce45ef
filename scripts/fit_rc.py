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
nets.add_argument("--min-length", type=float, default=20.0)
nets.add_argument("--limit-pct", type=float, default=10.0)
nets.add_argument("--share-pct", type=float, default=90.0)
nets.add_argument("--report", required=True)
args = parser.parse_args()

METALS = [f"M{number}" for number in range(1, 10)]
CUTS = [f"V{number}" for number in range(1, 9)]
FIT_METALS = ["M2", "M3", "M4", "M5", "M6", "M7"]
FIT_CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]


def plain(name):
    return name.replace("\\", "")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# SPEF
# Returns each net's total capacitance (fF, coupling included) and the sum of its
# resistors (ohm). Names lose their escapes.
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
                result[net] = [float(total) * cap_unit, 0.0]
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "net"
            elif line.startswith("*END"):
                section = net = None
            elif section == "res" and line.strip():
                result[net][1] += float(line.split()[3]) * res_unit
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
        capacitance, resistance = extracted[name]
        clock = net.getSigType() == "CLOCK" or any(iterm.getMTerm().getSigType() == "CLOCK" for iterm in net.getITerms())
        kind = "clock" if clock else "signal"
        rows.append([name, kind] + [f"{length[metal] / dbu:.3f}" for metal in METALS] +
                    [str(vias[cut]) for cut in CUTS] + [f"{resistance:.4f}", f"{capacitance:.6f}"])
    if missing:
        raise SystemExit(f"{missing} routed nets of {args.db} are not in {spef}")
    if not rows:
        raise SystemExit(f"{args.db} has no routed net")
    header = ["net", "kind"] + [f"length_{metal}" for metal in METALS] + [f"vias_{cut}" for cut in CUTS] + \
        ["resistance_ohm", "capacitance_ff"]
    Path(args.out).write_text("\t".join(header) + "\n" + "".join("\t".join(row) + "\n" for row in rows))
    print(f"{len(rows)} routed nets measured from {args.db} and {spef}")

# ESTIMATE
elif args.command == "estimate":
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
    design.evalTclString(f"source {args.table}")
    Path(args.spef_out).parent.mkdir(parents=True, exist_ok=True)
    design.evalTclString(f"estimate_parasitics -global_routing -spef_file {args.spef_out}")
    estimated = read_spef(args.spef_out)

    # The timer's net capacitance adds the pins to the wire, so the pins are what
    # it gives beyond the estimated wire.
    timing = Timing(design)
    scene = timing.getCorners()[0]
    rows = []
    for net in design.getBlock().getNets():
        name = plain(net.getName())
        if name not in estimated:
            continue
        total = timing.getNetCap(net, scene, Timing.Max) * 1e15
        wire = estimated[name][0]
        rows.append(f"{name}\t{wire:.6f}\t{total - wire:.6f}\n")
    Path(args.out).write_text("net\twire_ff\tpins_ff\n" + "".join(rows))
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
    judged = 0
    inside_total = 0
    inside_wire = 0
    absent = []
    errors = []
    for row in measured:
        length = sum(float(row[f"length_{metal}"]) for metal in METALS)
        if length <= args.min_length:
            continue
        judged += 1
        estimate = estimated.get(row["net"])
        if estimate is None:
            absent.append(row["net"])
            continue
        extracted_wire = float(row["capacitance_ff"])
        pins = float(estimate["pins_ff"])
        wire = float(estimate["wire_ff"])
        error_total = 100 * ((wire + pins) / (extracted_wire + pins) - 1)
        error_wire = 100 * (wire / extracted_wire - 1)
        errors.append((error_total, error_wire, row["net"], length))
        inside_total += abs(error_total) <= args.limit_pct
        inside_wire += abs(error_wire) <= args.limit_pct
    if judged == 0:
        fail(f"no net over {args.min_length:g} um in {args.nets}")
    share_total = 100 * inside_total / judged
    share_wire = 100 * inside_wire / judged
    ordered = sorted(value[0] for value in errors)

    def quantile(values, fraction):
        return values[min(len(values) - 1, int(fraction * len(values)))]

    lines = [f"table {args.label}: {judged} nets over {args.min_length:g} um routed",
             f"net capacitance (wire and pins) within {args.limit_pct:g}%: {inside_total} nets, {share_total:.1f}%",
             f"wire capacitance alone within {args.limit_pct:g}%: {inside_wire} nets, {share_wire:.1f}%",
             f"net capacitance error: 5th percentile {quantile(ordered, 0.05):+.1f}%, median "
             f"{quantile(ordered, 0.5):+.1f}%, 95th percentile {quantile(ordered, 0.95):+.1f}%"]
    if absent:
        lines.append(f"{len(absent)} nets have no estimate and count as misses, first {absent[0]}")
    lines.append("")
    lines.append("largest errors (net capacitance %, wire %, routed um)")
    for error_total, error_wire, name, length in sorted(errors, key=lambda value: -abs(value[0]))[:10]:
        lines.append(f"  {error_total:+7.1f} {error_wire:+7.1f} {length:8.1f}  {name}")
    passed = share_total >= args.share_pct
    lines.append(("PASS" if passed else "FAIL") +
                 f"  {share_total:.1f}% of nets within {args.limit_pct:g}%, against {args.share_pct:g}%")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if passed else 1)
