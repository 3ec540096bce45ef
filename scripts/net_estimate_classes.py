import argparse
import math
import re
import statistics
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

units = commands.add_parser("units", help="the unit of every signal net, from its driver cell (openroad -python)")
units.add_argument("--db", required=True, help="routed database")
units.add_argument("--out", required=True)

classes = commands.add_parser("classes", help="the net check's misses by unit, layer, length, macro crossing and sign")
classes.add_argument("--nets", required=True, help="extraction per net (fit_rc.py measure)")
classes.add_argument("--estimate", required=True, help="global-route estimate per net (fit_rc.py estimate)")
classes.add_argument("--units", required=True, help="output of units on the same routed database")
classes.add_argument("--table", required=True, help="table that the estimate used")
classes.add_argument("--model", help="coupling model applied on top of the table, as the net check does")
classes.add_argument("--min-length", type=float, default=20.0)
classes.add_argument("--limit-pct", type=float, default=10.0)
classes.add_argument("--report", required=True)
args = parser.parse_args()

METALS = [f"M{number}" for number in range(1, 10)]
FIT_METALS = ["M2", "M3", "M4", "M5", "M6", "M7"]
FIT_CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]
CROSSBAR = "u_compactor"
BANDS = [(50.0, "20-50"), (100.0, "50-100"), (math.inf, ">100")]


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# UNITS
# A named cell belongs to the top-level instance that its name starts with (the
# banks u_bank_0 to u_bank_7 and the lanes g_lane[0] to g_lane[7] each count as
# one unit). Synthesis flattens the design and keeps names only on registers,
# clock gates, macros and tie cells, so every other cell takes the units of the
# named cells and output ports that its output reaches through unnamed cells. Scan pins (SI,
# SE) are not followed, because the chains cross the units. The crossbar is the
# combinational cone behind the compactor's record registers, as the flow pads
# it, but through their data pins only.
if args.command == "units":
    from openroad import Design, Tech

    sys.setrecursionlimit(20000)
    tech = Tech()
    design = Design(tech)
    design.readDb(args.db)
    block = design.getBlock()
    scan_pins = ("SI", "SE")

    label = {}
    for inst in block.getInsts():
        found = re.match(r"(u_[a-z]+(?:_[a-z]+)*|g_lane)(?:_\d+|\[\d+\])?\.", plain(inst.getName()))
        if found:
            label[inst.getId()] = found.group(1)

    def functional_inputs(inst):
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or not iterm.isInputSignal() or iterm.getMTerm().getName() in scan_pins:
                continue
            if net.getSigType() not in ("POWER", "GROUND", "CLOCK"):
                yield net

    # CROSSBAR CONE
    crossbar = set()
    front = [inst for inst in block.getInsts() if plain(inst.getName()).startswith(f"{CROSSBAR}.record_data[")]
    if not front:
        fail(f"no {CROSSBAR}.record_data registers in {args.db}")
    while front:
        following = []
        for inst in front:
            for net in functional_inputs(inst):
                for iterm in net.getITerms():
                    source = iterm.getInst()
                    master = source.getMaster()
                    if not iterm.isOutputSignal() or master.isSequential() or master.isBlock():
                        continue
                    if source.getId() not in crossbar:
                        crossbar.add(source.getId())
                        following.append(source)
        front = following

    # REACH OF UNNAMED CELLS
    reached = {}

    def reach(inst):
        key = inst.getId()
        if key in reached:
            return reached[key]
        reached[key] = frozenset()
        found = set()
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or not iterm.isOutputSignal():
                continue
            for load in net.getITerms():
                if not load.isInputSignal() or load.getMTerm().getName() in scan_pins:
                    continue
                target = load.getInst()
                found |= {label[target.getId()]} if target.getId() in label else reach(target)
            if any(bterm.getIoType() == "OUTPUT" for bterm in net.getBTerms()):
                found.add("port")
        reached[key] = frozenset(found)
        return reached[key]

    def unit_of(inst):
        if inst.getId() in label:
            return label[inst.getId()], "named"
        found = reach(inst)
        if inst.getId() in crossbar and found <= {CROSSBAR}:
            return CROSSBAR, "crossbar"
        if not found:
            return "scan", "reached"
        if len(found) > 1:
            return "shared", "reached"
        return next(iter(found)), "reached"

    # ROWS
    rows = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if drivers:
            driver = plain(drivers[0].getInst().getName())
            unit, source = unit_of(drivers[0].getInst())
        elif any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            driver, unit, source = "port", "port", "port"
        else:
            driver, unit, source = "none", "none", "none"
        counts = {}
        for iterm in net.getITerms():
            counts.setdefault(unit_of(iterm.getInst())[0], []).append(iterm)
        most = max(counts, key=lambda key: (len(counts[key]), key == unit)) if counts else unit
        routed = int(net.getWire() is not None)
        rows.append(f"{plain(net.getName())}\t{driver}\t{unit}\t{source}\t{len(net.getITerms())}\t{most}\t{routed}\n")
    if not rows:
        fail(f"{args.db} has no signal net")
    header = "net\tdriver\tunit\tsource\tpins\tpin_unit\trouted\n"
    Path(args.out).write_text(header + "".join(rows))
    print(f"{len(rows)} nets of {args.db} given a unit, {len(crossbar)} cells in the crossbar cone")
    sys.exit(0)


# INPUTS
# Every line must parse, so a truncated or mixed-up file stops the report.
def text_of(path):
    if not Path(path).is_file():
        fail(f"{path} does not exist")
    return Path(path).read_text()


def read_tsv(path, columns, numbers=()):
    lines = text_of(path).splitlines()
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in columns + list(numbers) if column not in header]
    if missing:
        fail(f"{path} has no column {', '.join(missing)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path} line {number} has {len(fields)} fields against {len(header)}")
        row = dict(zip(header, fields))
        for column in numbers:
            try:
                row[column] = float(row[column])
            except ValueError:
                fail(f"{path} line {number}: {column} is not a number ({row[column]!r})")
        rows[row["net"]] = row
    if not rows:
        fail(f"{path} holds no net")
    return rows


def read_table(path):
    capacitance = {}
    for number, line in enumerate(text_of(path).splitlines(), start=1):
        words = line.split()
        if words[:2] == ["set_layer_rc", "-layer"] and "-capacitance" in words:
            try:
                capacitance[words[2]] = float(words[words.index("-capacitance") + 1])
            except (IndexError, ValueError):
                fail(f"{path} line {number}: no capacitance value")
    missing = [metal for metal in FIT_METALS if metal not in capacitance]
    if missing:
        fail(f"{path} gives no capacitance for {' '.join(missing)}")
    return capacitance


def read_model(path):
    found = re.findall(r"^set rc_model\((\S+)\) (.+)$", text_of(path), re.M)
    if not found:
        fail(f"{path} holds no rc_model values")
    values = {key: value.strip().strip("{}") for key, value in found}
    terms = values.get("terms", "occupancy").split()
    keys = [f"scale,{metal}" for metal in FIT_METALS]
    if "occupancy" in terms:
        keys += [f"occupancy,{metal}" for metal in FIT_METALS] + ["over_macro"]
        keys += [f"adjacent,{metal}" for metal in FIT_METALS] if "adjacent" in terms else ["adjacent"]
    if "vias" in terms:
        keys += [f"via,{cut}" for cut in FIT_CUTS]
    if "runs" in terms:
        keys.append("parallel")
    coefficients = {}
    for key in keys:
        try:
            coefficients[key] = float(values[key])
        except (KeyError, ValueError):
            fail(f"{path} has no number for rc_model({key})")
    return terms, coefficients


# The same coupling model as the net check of fit_rc.py.
def model_wire(estimate, capacitance, terms, coefficients):
    base = {metal: capacitance[metal] * estimate[f"length_{metal}"] for metal in FIT_METALS}
    wire = sum(coefficients[f"scale,{metal}"] * base[metal] for metal in FIT_METALS)
    if "occupancy" in terms:
        wire += sum(coefficients[f"occupancy,{metal}"] * base[metal] * estimate[f"occupancy_{metal}"]
                    for metal in FIT_METALS)
        if "adjacent" in terms:
            wire += sum(coefficients[f"adjacent,{metal}"] * base[metal] * estimate[f"adjacent_{metal}"]
                        for metal in FIT_METALS)
        else:
            wire += coefficients["adjacent"] * sum(base[metal] * estimate[f"adjacent_{metal}"] for metal in FIT_METALS)
        wire += coefficients["over_macro"] * sum(base[metal] * estimate[f"over_macro_{metal}"] for metal in FIT_METALS)
    if "vias" in terms:
        wire += sum(coefficients[f"via,{cut}"] * estimate[f"vias_{cut}"] for cut in FIT_CUTS)
    if "runs" in terms:
        wire += coefficients["parallel"] * sum(base[metal] * estimate[f"parallel_{metal}"] for metal in FIT_METALS)
    return wire


terms, coefficients = read_model(args.model) if args.model else ([], {})
capacitance = read_table(args.table)
features = ["length", "occupancy", "adjacent", "over_macro"]
estimate_numbers = ["wire_ff", "pins_ff"] + [f"{feature}_{metal}" for feature in features for metal in FIT_METALS]
if "vias" in terms:
    estimate_numbers += [f"vias_{cut}" for cut in FIT_CUTS]
if "runs" in terms:
    estimate_numbers += [f"parallel_{metal}" for metal in FIT_METALS]
measured = read_tsv(args.nets, ["net", "kind"], [f"length_{metal}" for metal in METALS] + ["capacitance_ff"])
estimated = read_tsv(args.estimate, ["net"], estimate_numbers)
assigned = read_tsv(args.units, ["net", "driver", "unit", "source", "pin_unit", "routed"])

# Measure writes every routed net, so one missing from the extraction means a cut file.
unmeasured = [name for name, row in assigned.items() if row["routed"] == "1" and name not in measured]
if unmeasured:
    fail(f"{len(unmeasured)} routed nets of {args.units} are not in {args.nets}, first {unmeasured[0]}")

# ERRORS
# Error in % of the extracted net capacitance, pins included, as the net check
# reads it. The layer is the one that carries most of the net's routed length,
# and the share over a macro is taken on its global-route guides.
# A net that global routing left without a guide has no estimate. The net check
# counts it as a miss, and here it is counted apart, outside the class tables.
judged = []
unestimated = []
for name, row in measured.items():
    length = sum(row[f"length_{metal}"] for metal in METALS)
    if length <= args.min_length:
        continue
    if name not in estimated:
        unestimated.append(name)
        continue
    if name not in assigned:
        fail(f"{name} in {args.nets} has no unit in {args.units}, which must come from the same routed database")
    estimate = estimated[name]
    unit = assigned[name]
    wire = model_wire(estimate, capacitance, terms, coefficients) if args.model else estimate["wire_ff"]
    pins = estimate["pins_ff"]
    error = 100 * ((wire + pins) / (row["capacitance_ff"] + pins) - 1)
    clock = row["kind"] == "clock"
    guide = sum(estimate[f"length_{metal}"] for metal in FIT_METALS)
    over_macro = sum(estimate[f"over_macro_{metal}"] * estimate[f"length_{metal}"] for metal in FIT_METALS) / guide \
        if guide > 0 else 0.0
    part = {"named": "registers", "crossbar": "crossbar cone", "reached": "other logic"}.get(unit["source"], "")
    judged.append({
        "error": error,
        "unit": "clock" if clock else unit["unit"],
        "part": part if unit["unit"] == CROSSBAR and not clock else "",
        "pin_unit": "clock" if clock else unit["pin_unit"],
        "layer": max(METALS, key=lambda metal: row[f"length_{metal}"]),
        "band": next(text for high, text in BANDS if length <= high),
        "macro": "none" if over_macro == 0 else "up to half" if over_macro <= 0.5 else "over half",
        "sign": "under" if error < -args.limit_pct else "over" if error > args.limit_pct else "within"})
if not judged:
    fail(f"no net over {args.min_length:g} um in {args.nets}")
misses = [net for net in judged if net["sign"] != "within"]


def figures(values):
    if not values:
        return f"{'-':>7} {'-':>6}"
    return f"{statistics.median(values):+7.1f} {math.sqrt(sum(value * value for value in values) / len(values)):6.1f}"


def line(name, members):
    missed = [net["error"] for net in members if net["sign"] != "within"]
    under = sum(net["sign"] == "under" for net in members)
    return (f"{name:<24} {len(members):6d} {100 * len(members) / len(judged):6.1f} {len(missed):6d} "
            f"{100 * len(missed) / max(len(misses), 1):6.1f} {100 * len(missed) / len(members):6.1f} {under:6d} "
            f"{len(missed) - under:6d} {figures(missed)} {figures([net['error'] for net in members])}")


def section(title, key, order=None):
    groups = {}
    for net in judged:
        groups.setdefault(net[key], []).append(net)
    names = order or sorted(groups, key=lambda name: (-len(groups[name]), name))
    text = ["", title,
            f"{'class':<24} {'nets':>6} {'of all':>6} {'misses':>6} {'of all':>6} {'missed':>6} {'under':>6} "
            f"{'over':>6} {'misses':>7} {'misses':>6} {'all':>7} {'all':>6}",
            f"{'':<24} {'':>6} {'%':>6} {'':>6} {'%':>6} {'%':>6} {'':>6} {'':>6} {'median':>7} {'rms':>6} "
            f"{'median':>7} {'rms':>6}"]
    for name in names:
        if name in groups:
            text.append(line(name, groups[name]))
            if key == "unit" and name == CROSSBAR:
                parts = {}
                for net in groups[name]:
                    parts.setdefault(net["part"], []).append(net)
                text += [line(f"  {part}", members) for part, members in sorted(parts.items(), key=lambda item: -len(item[1]))]
    return text


def concentration(key):
    members = [net for net in judged if net[key] == CROSSBAR]
    missed = [net for net in members if net["sign"] != "within"]
    rest = len(judged) - len(members)
    rest_missed = len(misses) - len(missed)
    return (f"{100 * len(members) / len(judged):.1f}% of the nets and {100 * len(missed) / max(len(misses), 1):.1f}% of the "
            f"misses, {100 * len(missed) / max(len(members), 1):.1f}% missed against "
            f"{100 * rest_missed / max(rest, 1):.1f}% for the other nets")


# REPORT
under = sum(net["sign"] == "under" for net in misses)
lines = [f"{len(judged)} nets over {args.min_length:g} um routed, {len(misses)} outside {args.limit_pct:g}% "
         f"({100 * len(misses) / len(judged):.1f}%): {under} under and {len(misses) - under} over the extraction",
         f"estimate: {args.estimate} with {args.table}" + (f" and the model {args.model}" if args.model else ""),
         "A net's unit is that of its driver cell, and clock nets stand apart. Errors are in % of the extracted net "
         "capacitance, pins included.",
         f"{len(unestimated)} further nets have no estimate and are misses of the net check, outside these tables"
         + (f", first {unestimated[0]}" if unestimated else ""),
         f"crossbar ({CROSSBAR}) by driver: {concentration('unit')}",
         f"crossbar ({CROSSBAR}) by most pins: {concentration('pin_unit')}"]
lines += section("BY UNIT", "unit")
lines += section("BY LAYER WITH MOST ROUTED LENGTH", "layer", METALS)
lines += section("BY ROUTED LENGTH (um)", "band", [text for _, text in BANDS])
lines += section("BY GUIDE LENGTH OVER A MACRO", "macro", ["none", "up to half", "over half"])
lines += section("BY SIGN", "sign", ["under", "within", "over"])
Path(args.report).parent.mkdir(parents=True, exist_ok=True)
Path(args.report).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
