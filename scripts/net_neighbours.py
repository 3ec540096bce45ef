import argparse
import math
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

measure = commands.add_parser("measure", help="routed length of every net beside another wire, per layer (openroad -python)")
measure.add_argument("--db", required=True, help="routed database")
measure.add_argument("--out", required=True)

bound = commands.add_parser("bound", help="how much of the net check's error the routed neighbourhood explains")
bound.add_argument("--nets", required=True, help="extraction per net (fit_rc.py measure)")
bound.add_argument("--estimate", required=True, help="global-route estimate per net (fit_rc.py estimate)")
bound.add_argument("--neighbours", required=True, help="output of measure on the same routed database")
bound.add_argument("--table", required=True, help="table that the estimate used")
bound.add_argument("--model", required=True, help="coupling model of the net check")
bound.add_argument("--layers", default="M5 M6 M7", help="layers whose neighbourhood is taken as known")
bound.add_argument("--min-length", type=float, default=20.0)
bound.add_argument("--limit-pct", type=float, default=10.0)
bound.add_argument("--share-pct", type=float, default=90.0)
bound.add_argument("--report", required=True)
args = parser.parse_args()

METALS = ["M2", "M3", "M4", "M5", "M6", "M7"]
SIDES = ["one", "both", "open"]


def plain(name):
    return name.replace("\\", "")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# MEASURE
# A wire is beside another where a wire of another net, or a power strap, runs
# along it at the layer's minimum spacing, that is on the next track. "one" is
# the length with such a wire on at least one side, "both" on both sides, and
# "open" the length with the next track free on both sides but a wire one track
# further on either. Wires across the layer's direction count in the length only.
if args.command == "measure":
    import bisect
    import odb
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(args.db)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    db_tech = tech.getDB().getTech()

    horizontal = {}
    pitch = {}
    spacing = {}
    for metal in METALS:
        layer = db_tech.findLayer(metal)
        horizontal[metal] = layer.getDirection() == "HORIZONTAL"
        pitch[metal] = layer.getPitch()
        spacing[metal] = layer.getPitch() - layer.getWidth()
    tolerance = 2

    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        fail(f"no macro in {args.db}")

    # WIRE SEGMENTS
    # (centre across, half width, low, high, net) in the layer's direction
    segments = {metal: [] for metal in METALS}
    across = {metal: {} for metal in METALS}
    nets = []
    decoder_type = odb.dbWireDecoder
    starts = (decoder_type.PATH, decoder_type.JUNCTION, decoder_type.SHORT, decoder_type.VWIRE)
    for net in block.getNets():
        kind = net.getSigType()
        if kind in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia() or box.getTechLayer().getName() not in segments:
                        continue
                    metal = box.getTechLayer().getName()
                    if horizontal[metal] and box.getDX() >= box.getDY():
                        segments[metal].append(((box.yMin() + box.yMax()) / 2, box.getDY() / 2, box.xMin(), box.xMax(), -1))
                    elif not horizontal[metal] and box.getDY() >= box.getDX():
                        segments[metal].append(((box.xMin() + box.xMax()) / 2, box.getDX() / 2, box.yMin(), box.yMax(), -1))
            continue
        wire = net.getWire()
        if wire is None:
            continue
        index = len(nets)
        nets.append(plain(net.getName()))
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
                point = (point[0], point[1])
                if last is not None and layer in segments and point != last:
                    half = db_tech.findLayer(layer).getWidth() / 2
                    if point[1] == last[1] and horizontal[layer]:
                        segments[layer].append((point[1], half, min(point[0], last[0]), max(point[0], last[0]), index))
                    elif point[0] == last[0] and not horizontal[layer]:
                        segments[layer].append((point[0], half, min(point[1], last[1]), max(point[1], last[1]), index))
                    else:
                        length = abs(point[0] - last[0]) + abs(point[1] - last[1])
                        across[layer][index] = across[layer].get(index, 0) + length
                last = point
            elif operation in (decoder_type.VIA, decoder_type.TECH_VIA):
                via = decoder.getVia() if operation == decoder_type.VIA else decoder.getTechVia()
                bottom = via.getBottomLayer().getName()
                top = via.getTopLayer().getName()
                layer = top if layer == bottom else bottom

    def union(intervals):
        merged = []
        for low, high in sorted(intervals):
            if merged and low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        return merged

    def measure_of(intervals):
        return sum(high - low for low, high in intervals)

    def intersect(first, second):
        result = []
        i = j = 0
        while i < len(first) and j < len(second):
            low = max(first[i][0], second[j][0])
            high = min(first[i][1], second[j][1])
            if low < high:
                result.append([low, high])
            if first[i][1] < second[j][1]:
                i += 1
            else:
                j += 1
        return result

    def over_macro(metal, centre, low, high):
        spans = []
        for box in macros:
            if horizontal[metal] and box.yMin() <= centre <= box.yMax():
                spans.append((max(low, box.xMin()), min(high, box.xMax())))
            elif not horizontal[metal] and box.xMin() <= centre <= box.xMax():
                spans.append((max(low, box.yMin()), min(high, box.yMax())))
        return [[a, b] for a, b in union([span for span in spans if span[0] < span[1]])]

    # NEIGHBOURS
    # Segments are bucketed by their centre in units of the pitch, and a wide
    # strap goes into every bucket that it spans.
    columns = ["length", "one", "both", "open", "macro", "macro_one"]
    figures = {metal: {} for metal in METALS}
    for metal in METALS:
        step = pitch[metal]
        buckets = {}
        for item in segments[metal]:
            centre, half, low, high, owner = item
            for bucket in range(math.floor((centre - half) / step), math.floor((centre + half) / step) + 1):
                buckets.setdefault(bucket, []).append(item)
        for items in buckets.values():
            items.sort(key=lambda item: item[2])
        starts_of = {bucket: [item[2] for item in items] for bucket, items in buckets.items()}
        longest = {bucket: max(item[3] - item[2] for item in items) for bucket, items in buckets.items()}

        def beside(item, reach):
            centre, half, low, high, owner = item
            below, above = [], []
            home = math.floor(centre / step)
            reach_buckets = math.ceil((reach + 2 * half) / step) + 2
            for bucket in range(home - reach_buckets, home + reach_buckets + 1):
                items = buckets.get(bucket)
                if not items:
                    continue
                first = bisect.bisect_left(starts_of[bucket], low - longest[bucket])
                for other in items[first:]:
                    if other[2] >= high:
                        break
                    if other[4] == owner and owner >= 0:
                        continue
                    gap = abs(other[0] - centre) - half - other[1]
                    if gap < 0 or gap > reach + tolerance:
                        continue
                    span = (max(low, other[2]), min(high, other[3]))
                    if span[0] < span[1]:
                        (below if other[0] < centre else above).append(span)
            return union(below), union(above)

        for item in segments[metal]:
            centre, half, low, high, owner = item
            if owner < 0:
                continue
            near_below, near_above = beside(item, spacing[metal])
            far_below, far_above = beside(item, spacing[metal] + step)
            near = union([tuple(span) for span in near_below + near_above])
            far = union([tuple(span) for span in far_below + far_above])
            macro = over_macro(metal, centre, low, high)
            values = figures[metal].setdefault(owner, dict.fromkeys(columns, 0))
            values["length"] += high - low
            values["one"] += measure_of(near)
            values["both"] += measure_of(intersect(near_below, near_above))
            values["open"] += measure_of(far) - measure_of(near)
            values["macro"] += measure_of(macro)
            values["macro_one"] += measure_of(intersect(macro, near))
        for owner, length in across[metal].items():
            figures[metal].setdefault(owner, dict.fromkeys(columns, 0))["length"] += length

    header = ["net"] + [f"{column}_{metal}" for metal in METALS for column in columns]
    rows = []
    for index, name in enumerate(nets):
        if not any(index in figures[metal] for metal in METALS):
            continue
        values = [name]
        for metal in METALS:
            found = figures[metal].get(index, dict.fromkeys(columns, 0))
            values += [f"{found[column] / dbu:.3f}" for column in columns]
        rows.append("\t".join(values) + "\n")
    if not rows:
        fail(f"no routed signal wire in {args.db}")
    Path(args.out).write_text("\t".join(header) + "\n" + "".join(rows))
    total = {metal: sum(values["length"] for values in figures[metal].values()) / dbu for metal in METALS}
    beside_total = {metal: sum(values["one"] for values in figures[metal].values()) / dbu for metal in METALS}
    print(" ".join(f"{metal} {total[metal]:.0f} um, {100 * beside_total[metal] / max(total[metal], 1):.1f}% beside"
                   for metal in METALS))
    print(f"{len(rows)} nets measured on {args.db}")

# BOUND
# Each case is a weighted least-squares fit, on the judged nets of this one run,
# of the extracted wire capacitance, weighted as the model is so that the fit
# minimizes relative error. A case that knows more of the routed wires than the
# global route does bounds what any estimate of that form can reach here, because
# it is fitted and judged on the same nets. The present model is refitted the same
# way, so the cases compare like with like.
elif args.command == "bound":
    import numpy

    sys.path.insert(0, str(Path(__file__).parent))
    known = args.layers.split()
    if not known or any(metal not in METALS for metal in known):
        fail(f"--layers must name layers of {' '.join(METALS)}")

    def read_tsv(path):
        lines = Path(path).read_text().splitlines()
        header = lines[0].split("\t")
        return [dict(zip(header, line.split("\t"))) for line in lines[1:]]

    def read_layer_c(path):
        values = {}
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["set_layer_rc"] and "-layer" in words and "-capacitance" in words:
                values[words[words.index("-layer") + 1]] = float(words[words.index("-capacitance") + 1])
        return values

    def read_model(path):
        values = {}
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["set"] and words[1].startswith("rc_model("):
                key = words[1][len("rc_model("):-1]
                try:
                    values[key] = float(words[2])
                except ValueError:
                    values[key] = " ".join(words[2:]).strip("{}")
        return values

    measured = {row["net"]: row for row in read_tsv(args.nets)}
    beside = {row["net"]: row for row in read_tsv(args.neighbours)}
    table = read_layer_c(args.table)
    model = read_model(args.model)
    terms = str(model.get("terms", "")).split()
    if "occupancy" not in terms or set(terms) - {"occupancy", "adjacent", "vias"}:
        fail(f"{args.model} has terms {model.get('terms')}, and only occupancy, adjacent and vias are read here")
    missing = [metal for metal in METALS if metal not in table]
    if missing:
        fail(f"{args.table} gives no capacitance for {' '.join(missing)}")

    rows = []
    absent = 0
    for estimate in read_tsv(args.estimate):
        row = measured.get(estimate["net"])
        if row is None:
            continue
        if sum(float(row[f"length_M{number}"]) for number in range(1, 10)) <= args.min_length:
            continue
        if estimate["net"] not in beside:
            absent += 1
            continue
        rows.append((estimate, row, beside[estimate["net"]]))
    if not rows or absent:
        fail(f"{len(rows)} judged nets, {absent} without a neighbour measurement")

    # Both files must come from the same routed database.
    differ = [estimate["net"] for estimate, row, near in rows
              if any(abs(float(row[f"length_{metal}"]) - float(near[f"length_{metal}"])) > 0.01 for metal in METALS)]
    if differ:
        fail(f"routed lengths of {len(differ)} nets differ between {args.nets} and {args.neighbours}, first {differ[0]}")

    target = numpy.array([float(row["capacitance_ff"]) for _, row, _ in rows])
    pins = numpy.array([float(estimate["pins_ff"]) for estimate, _, _ in rows])
    weight = 1 / (target + pins)

    # COLUMNS
    def guide(estimate, metal, feature=None):
        base = table[metal] * float(estimate[f"length_{metal}"])
        return base if feature is None else base * float(estimate[f"{feature}_{metal}"])

    def fraction(near, metal, column):
        length = float(near[f"length_{metal}"])
        return float(near[f"{column}_{metal}"]) / length if length > 0 else 0.0

    def columns_of(case, estimate, row, near):
        values = {}
        for metal in METALS:
            routed = table[metal] * float(row[f"length_{metal}"])
            if case == "routed" and metal in known or case == "all_routed":
                values[f"length,{metal}"] = routed
                for column in SIDES:
                    values[f"{column},{metal}"] = table[metal] * float(near[f"{column}_{metal}"])
                values[f"macro,{metal}"] = table[metal] * float(near[f"macro_{metal}"])
                continue
            values[f"scale,{metal}"] = guide(estimate, metal)
            values[f"occupancy,{metal}"] = guide(estimate, metal, "occupancy")
            if case in ("coupling", "near", "all_coupling") and (metal in known or case == "all_coupling"):
                for column in (SIDES if case != "near" else ["one", "both"]):
                    values[f"{column},{metal}"] = guide(estimate, metal) * fraction(near, metal, column)
                continue
            values["adjacent"] = values.get("adjacent", 0.0) + guide(estimate, metal, "adjacent")
            values["over_macro"] = values.get("over_macro", 0.0) + guide(estimate, metal, "over_macro")
        if case == "all_routed":
            for cut in ("V1", "V2", "V3", "V4", "V5", "V6"):
                values[f"via,{cut}"] = float(row[f"vias_{cut}"])
        return values

    def within(wire, selected=None):
        inside = numpy.abs((wire + pins) / (target + pins) - 1) <= args.limit_pct / 100
        return inside if selected is None else 100 * inside[selected].mean()

    # THE CHECK IN FORCE
    def present(estimate):
        value = 0.0
        for metal in METALS:
            value += model[f"scale,{metal}"] * guide(estimate, metal)
            value += model[f"occupancy,{metal}"] * guide(estimate, metal, "occupancy")
            value += model[f"adjacent,{metal}" if "adjacent" in terms else "adjacent"] * guide(estimate, metal, "adjacent")
            value += model["over_macro"] * guide(estimate, metal, "over_macro")
        if "vias" in terms:
            value += sum(model[f"via,{cut}"] * float(estimate[f"vias_{cut}"]) for cut in ("V1", "V2", "V3", "V4", "V5", "V6"))
        return value

    in_force = numpy.array([present(estimate) for estimate, _, _ in rows])
    misses = ~within(in_force)
    everything = numpy.ones(len(rows), bool)
    lines = [f"{len(rows)} nets over {args.min_length:g} um; layers taken as known: {' '.join(known)}",
             f"the check in force ({args.model}, fitted on {model.get('run')}): {within(in_force, everything):.1f}% "
             f"within {args.limit_pct:g}%, {misses.sum()} misses",
             ""]

    # NEIGHBOURHOOD
    lines += ["routed length beside another wire at the minimum pitch, share of the layer's length on the judged nets",
              f"{'layer':<6} {'um':>9} {'one side':>9} {'both':>6} {'next free':>10} {'over macro':>11} "
              f"{'beside there':>13} {'misses':>7} {'hits':>6}",
              f"{'':<6} {'':>9} {'%':>9} {'%':>6} {'%':>10} {'%':>11} {'%':>13} {'one %':>7} {'one %':>6}"]
    for metal in METALS:
        length = numpy.array([float(near[f"length_{metal}"]) for _, _, near in rows])
        share = {column: numpy.array([float(near[f"{column}_{metal}"]) for _, _, near in rows])
                 for column in SIDES + ["macro", "macro_one"]}
        total = max(length.sum(), 1e-9)
        on_macro = max(share["macro"].sum(), 1e-9)
        lines.append(f"{metal:<6} {length.sum():9.0f} {100 * share['one'].sum() / total:9.1f} "
                     f"{100 * share['both'].sum() / total:6.1f} {100 * share['open'].sum() / total:10.1f} "
                     f"{100 * share['macro'].sum() / total:11.1f} {100 * share['macro_one'].sum() / on_macro:13.1f} "
                     f"{100 * share['one'][misses].sum() / max(length[misses].sum(), 1e-9):7.1f} "
                     f"{100 * share['one'][~misses].sum() / max(length[~misses].sum(), 1e-9):6.1f}")

    # CASES
    cases = [("present", "the present model's terms, refitted here"),
             ("coupling", f"coupling known on {' '.join(known)}: guide length, routed share beside a wire"),
             ("near", f"as coupling, the next track alone known (what a spacing rule fixes)"),
             ("routed", f"routed wires known on {' '.join(known)}: length, layer and neighbours"),
             ("all_coupling", "coupling known on M2 to M7, lengths from the guides"),
             ("all_routed", "every routed wire and via known (no global route at all)")]
    lines += ["", "case (weighted least squares, fitted and judged on these nets)",
              f"{'case':<14} {'within':>7} {'misses':>7} {'of present misses':>18} {'west/east':>10}",
              f"{'':<14} {'%':>7} {'':>7} {'now within':>18} {'%':>10}"]
    figures = {}
    crossed_of = {}
    position = numpy.array([float(estimate["center_x"]) for estimate, _, _ in rows])
    half = position < (position.min() + position.max()) / 2
    for case, label in cases:
        keys = sorted({key for estimate, row, near in rows for key in columns_of(case, estimate, row, near)})
        matrix = numpy.array([[columns_of(case, estimate, row, near).get(key, 0.0) for key in keys]
                              for estimate, row, near in rows])
        solution = numpy.linalg.lstsq(matrix * weight[:, None], target * weight, rcond=None)[0]
        inside = within(matrix @ solution)
        crossed = 0.0
        for part in (half, ~half):
            fitted = numpy.linalg.lstsq(matrix[part] * weight[part, None], target[part] * weight[part], rcond=None)[0]
            crossed += within(matrix @ fitted, ~part) * (~part).sum()
        figures[case] = 100 * inside.mean()
        crossed_of[case] = crossed / len(rows)
        lines.append(f"{case:<14} {100 * inside.mean():7.1f} {(~inside).sum():7d} {inside[misses].sum():18d} "
                     f"{crossed / len(rows):10.1f}   {label}")
    lines += ["", "west/east: fitted on one half of the die and judged on the other"]

    # SPACING RULE, SIMULATED
    # The every-wire fit prices each um beside a wire. A spacing rule on the known
    # layers takes the next track from every wire there, so the fit's price of that
    # length is taken off the extraction and the wires move one track out. The
    # estimate keeps its guides, so this is the rule's best case.
    keys = sorted({key for estimate, row, near in rows for key in columns_of("all_routed", estimate, row, near)})
    matrix = numpy.array([[columns_of("all_routed", estimate, row, near).get(key, 0.0) for key in keys]
                          for estimate, row, near in rows])
    price = dict(zip(keys, numpy.linalg.lstsq(matrix * weight[:, None], target * weight, rcond=None)[0]))
    keys = sorted({key for estimate, row, near in rows for key in columns_of("present", estimate, row, near)})
    present_matrix = numpy.array([[columns_of("present", estimate, row, near).get(key, 0.0) for key in keys]
                                  for estimate, row, near in rows])
    present_fit = present_matrix @ numpy.linalg.lstsq(present_matrix * weight[:, None], target * weight, rcond=None)[0]
    change = numpy.zeros(len(rows))
    for index, (_, _, near) in enumerate(rows):
        for metal in known:
            one, both, free, length = (float(near[f"{column}_{metal}"]) for column in ("one", "both", "open", "length"))
            moved = min(length, one + free)
            change[index] += table[metal] * (-price[f"one,{metal}"] * one - price[f"both,{metal}"] * both +
                                             price[f"open,{metal}"] * (moved - free))
    ruled = target + change
    ruled_weight = 1 / (ruled + pins)
    refitted = present_matrix @ numpy.linalg.lstsq(present_matrix * ruled_weight[:, None], ruled * ruled_weight,
                                                   rcond=None)[0]
    judged = 100 * (numpy.abs((present_fit + pins) / (ruled + pins) - 1) <= args.limit_pct / 100).mean()
    again = 100 * (numpy.abs((refitted + pins) / (ruled + pins) - 1) <= args.limit_pct / 100).mean()
    lines += ["", f"spacing rule on every wire of {' '.join(known)}, simulated with the every-wire fit's prices",
              "price of one um beside a wire, in the table's C per um: " +
              " ".join(f"{metal} one {price[f'one,{metal}']:.3f} both {price[f'both,{metal}']:.3f} "
                       f"next free {price[f'open,{metal}']:.3f}" for metal in known),
              f"net capacitance with the rule: mean {100 * (change / (target + pins)).mean():+.1f}%",
              f"judged by the present terms fitted on the run without the rule: {judged:.1f}%",
              f"judged by the present terms fitted again on the rule's own capacitance (in-sample): {again:.1f}%"]
    lines += ["", f"bound of a rule that fixes the next track on {' '.join(known)}: {figures['near']:.1f}% in-sample, "
              f"{crossed_of['near']:.1f}% fitted on one half and judged on the other, against {args.share_pct:g}%"]
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
