import argparse
import fnmatch
import gzip
import itertools
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--platform", required=True)
parser.add_argument("--vt", nargs="+", required=True, help="threshold flavours of the flow, the first one primary")
parser.add_argument("--synth-vt", nargs="+", required=True, help="flavours that synthesis maps to")
parser.add_argument("--macros", nargs="+", required=True)
parser.add_argument("--top-signal-layer", required=True)
parser.add_argument("--screen", required=True, help="markers of the kit's deck on each cell, from screen_cells.py")
parser.add_argument("--rc-table", help="fitted pre-route table that replaces the kit's in rc.tcl")
parser.add_argument("--out", required=True)
args = parser.parse_args()

platform = Path(args.platform).resolve()
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
tags = {vt: vt[:-2] for vt in args.vt}
primary = args.vt[0]
if not set(args.synth_vt) <= set(args.vt):
    raise SystemExit("synthesis may only map to flavours of the flow")


# PLATFORM SETTINGS
def read_make(path):
    values = {}
    text = re.sub(r"\\\n", " ", path.read_text())
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*(\?=|\+=|:=|=)\s*(.*)", line)
        if not match:
            continue
        name, operator, value = match.groups()
        value = value.split("#")[0].strip()
        if operator == "+=":
            values[name] = (values.get(name, "") + " " + value).strip()
        elif operator == "?=" and name in values:
            continue
        else:
            values[name] = value
    return values


def expand(value, vt):
    value = value.replace("$(LIB_DIR)", str(platform / "lib" / "NLDM")).replace("$(PLATFORM_DIR)", str(platform))
    value = value.replace("$(PRIMARY_VT_TAG)", tags[vt]).replace("PLACEHOLDER", tags[vt])
    if "$(" in value:
        raise SystemExit(f"unexpanded make variable in '{value}'")
    return value


make = read_make(platform / "config.mk")
corners = {"WC": "SS", "BC": "FF", "TC": "TT"}
cell_libs = {corner: [] for corner in corners}
for corner, vt in itertools.product(corners, args.vt):
    for name in expand(make[f"{corner}_NLDM_LIB_FILES_T"], vt).split():
        path = Path(name)
        if not path.exists():
            raise SystemExit(f"missing Liberty file {path}")
        cell_libs[corner].append(path)
macro_lefs = [platform / "lef" / f"{macro}.lef" for macro in args.macros]
macro_libs = [platform / "lib" / "NLDM" / f"{macro}.lib" for macro in args.macros]
for path in macro_lefs + macro_libs:
    if not path.exists():
        raise SystemExit(f"missing macro view {path}")


# LIBERTY
TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;\n]*)\s*;|(\w+)\s*\([^)]*\)\s*;', re.S)


def read_liberty(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        text = stream.read()
    cells = {}
    stack = []
    for token in TOKEN.finditer(text):
        group, argument, attribute, value, _ = token.groups()
        if group:
            stack.append((group, argument.strip().strip('"')))
            if group == "cell":
                cell = {"pins": {}, "ff": None, "latch": False, "icg": False, "area": None}
                cells[stack[-1][1]] = cell
            elif group == "pin" and len(stack) == 3:
                cell["pins"][stack[-1][1]] = {}
            elif group == "ff" and len(stack) == 3:
                cell["ff"] = {"state": [name.strip() for name in argument.split(",")]}
            elif group == "latch" and len(stack) == 3:
                cell["latch"] = True
        elif attribute:
            value = value.strip().strip('"')
            if len(stack) == 2 and stack[-1][0] == "cell":
                if attribute == "area":
                    cell["area"] = float(value)
                elif attribute == "clock_gating_integrated_cell":
                    cell["icg"] = True
            elif len(stack) == 3 and stack[-1][0] == "pin":
                cell["pins"][stack[-1][1]][attribute] = value
            elif len(stack) == 3 and stack[-1][0] == "ff":
                cell["ff"][attribute] = value
        elif token.group(0) == "}":
            stack.pop()
    if stack:
        raise SystemExit(f"{path}: unbalanced groups")
    return cells


library = {}
present = {corner: set() for corner in corners}
for corner, paths in cell_libs.items():
    for path in paths:
        cells = read_liberty(path)
        present[corner] |= set(cells)
        if corner == "WC":
            library.update(cells)
names = sorted(library)
for corner in corners:
    if present[corner] != set(names):
        raise SystemExit(f"corner {corner} lacks {' '.join(sorted(set(names) - present[corner]))}")


def vt_of(name):
    for vt, tag in tags.items():
        if name.endswith(f"_ASAP7_75t_{tag}"):
            return vt
    raise SystemExit(f"{name}: no known threshold flavour")


def evaluate(expression, values):
    python = expression
    for pattern, replacement in ((r"!", " not "), (r"\*|&", " and "), (r"\+|\|", " or "), (r"\^", " != ")):
        python = re.sub(pattern, replacement, python)
    if re.search(r"[^\w\s()!=]", python):
        raise SystemExit(f"can't read the function '{expression}'")
    return bool(eval(python, {"__builtins__": {}}, values))


def truth(expression, inputs, fixed=None):
    table = []
    for bits in itertools.product((False, True), repeat=len(inputs)):
        values = dict(zip(inputs, bits))
        values.update(fixed or {})
        table.append(evaluate(expression, values))
    return tuple(table)


def outputs(cell):
    return {pin: data.get("function", "") for pin, data in cell["pins"].items() if data.get("direction") == "output"}


def single_input(cell):
    inputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "input"]
    return inputs[0] if len(inputs) == 1 else None


def is_buffer(cell, inverted):
    pin = single_input(cell)
    functions = list(outputs(cell).values())
    if cell["ff"] or cell["latch"] or cell["icg"] or not pin or len(functions) != 1 or not functions[0]:
        return False
    return truth(functions[0], [pin]) == ((True, False) if inverted else (False, True))


def drive(name):
    match = re.search(r"x(\d+)(?:p(\d+))?[a-zA-Z]*_ASAP7", name)
    return float(f"{match.group(1)}.{match.group(2) or 0}") if match else 0.0


# LEF
lef_cells = {}
for vt, tag in tags.items():
    path = platform / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef"
    text = path.read_text()
    for macro in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
        body = macro.group(2)
        lef_cells[macro.group(1)] = {
            "class": " ".join(re.search(r"CLASS ([^;]+);", body).group(1).split()),
            "site": (re.search(r"SITE (\S+) ;", body) or [None, None])[1],
            "path": path,
        }
sc_lefs = sorted({cell["path"] for cell in lef_cells.values()})
lef_only = sorted(set(lef_cells) - set(names))
lib_only = sorted(set(names) - set(lef_cells))
if lib_only:
    raise SystemExit(f"Liberty cells without LEF: {' '.join(lib_only)}")


def by_class(kind):
    return sorted(name for name, cell in lef_cells.items() if cell["class"] == kind)


# DON'T USE
barred = {}


def bar(name, reason):
    barred.setdefault(name, reason)


platform_patterns = make["DONT_USE_CELLS"].split()
for pattern in platform_patterns:
    matched = fnmatch.filter(names, pattern)
    if not matched:
        raise SystemExit(f"the platform's don't-use pattern {pattern} matches no cell")
    for name in matched:
        bar(name, f"platform pattern {pattern}")

flops = [name for name in names if library[name]["ff"]]
scan_flops = [name for name in flops if {"SE", "SI"} <= set(library[name]["pins"])]


def flop_key(name):
    cell = library[name]
    ff = cell["ff"]
    return (vt_of(name), ff.get("clocked_on"), tuple(sorted(outputs(cell).values())), "clear" in ff, "preset" in ff)


def plain_function(name):
    cell = library[name]
    data = [pin for pin, value in cell["pins"].items() if value.get("direction") == "input" and pin != "CLK"]
    data = [pin for pin in data if pin not in ("SE", "SI")]
    fixed = {"SE": False, "SI": False} if name in scan_flops else {}
    return truth(cell["ff"]["next_state"], data, fixed)


reset_flops = []
twinned = set()
for name in flops:
    if name in scan_flops:
        continue
    twins = [scan for scan in scan_flops if flop_key(scan) == flop_key(name) and plain_function(scan) == plain_function(name)]
    twinned |= set(twins)
    if twins:
        continue
    ff = library[name]["ff"]
    if "clear" in ff or "preset" in ff:
        reset_flops.append(name)
    else:
        bar(name, "flop without a scan twin")
for name in names:
    if library[name]["latch"]:
        bar(name, "latch, no scan twin")

# The reset synchronizers need asynchronous flops, and the kit has no scan flop with an asynchronous reset.
for name in reset_flops:
    barred.pop(name, None)

# Scan stitching swaps flops for their twins after synthesis, so only synthesis bars them.
for name in twinned:
    barred.pop(name, None)

# The RTL instantiates ICGx1 only. The flow sizes a gate up where it drives a
# macro's clock pin, which an ICGx1 reaches with about 390 ps of slew at SS.
icgs = [name for name in names if library[name]["icg"]]
for name in icgs:
    barred.pop(name, None)
clock_gates = [name for name in icgs if vt_of(name) in args.synth_vt]

# Delay cells serve hold repair, although the platform bars every xp cell.
hold = [name for name in names if name.startswith("HB") and is_buffer(library[name], False)]
if not hold:
    raise SystemExit("no delay cell (HB*) with a buffer function")
for name in hold:
    barred.pop(name, None)

# Any other cell that the kit's deck flags between fillers is barred. Flops, clock gates and ties
# keep theirs, because no block can do without them and every stock block carries the same markers.
needed = set(flops) | set(icgs) | set(by_class("CORE TIEHIGH")) | set(by_class("CORE TIELOW"))
screen = {}
for line in Path(args.screen).read_text().splitlines():
    cell, rule, count = line.split("\t")
    screen.setdefault(cell, []).append(f"{rule} {count}")
screened = {vt_of(name) for name in screen}
if not set(args.vt) <= screened:
    raise SystemExit(f"the deck screen lacks {' '.join(sorted(set(args.vt) - screened))}")
for name, markers in screen.items():
    if name in names and name not in needed:
        bar(name, "kit deck markers in a row: " + ", ".join(markers))

dont_use = sorted(name for name in barred if name in names or name in lef_cells)
synth_extra = sorted(set(scan_flops) | set(icgs) | {name for name in names if vt_of(name) not in args.synth_vt})
synth_dont_use = sorted(set(dont_use) | set(synth_extra) | set(hold))

# CLOCK TREE
usable = [name for name in names if name not in barred]
clock_buffers = sorted((name for name in usable if is_buffer(library[name], False) and drive(name) >= 4 and name not in hold),
                       key=lambda name: (args.vt.index(vt_of(name)), drive(name), name))
clock_inverters = sorted((name for name in usable if is_buffer(library[name], True) and drive(name) >= 4),
                         key=lambda name: (args.vt.index(vt_of(name)), drive(name), name))
clock_buffers = [name for name in clock_buffers if vt_of(name) in args.synth_vt]
clock_inverters = [name for name in clock_inverters if vt_of(name) in args.synth_vt]

# HOLD, TIE, FILL, TAP
hold = [name for name in hold if vt_of(name) == primary]
tie_high = [name for name in by_class("CORE TIEHIGH") if vt_of(name) == primary]
tie_low = [name for name in by_class("CORE TIELOW") if vt_of(name) == primary]
# Repair may place SLVT cells, and the filler needs a spacer of each flavour beside them.
fill = [name for name in by_class("CORE SPACER") if name not in barred and vt_of(name) in args.vt]
tap_cell = expand(make["TAP_CELL_NAME"], primary)
taps = by_class("CORE WELLTAP")
if tap_cell not in taps:
    raise SystemExit(f"{tap_cell} is not of class CORE WELLTAP")
tap_text = (platform / "openRoad" / "tapcell.tcl").read_text()
tap_distance = float(re.search(r"-distance\s+([\d.]+)", tap_text).group(1))

for name in clock_buffers + clock_inverters + hold + tie_high + tie_low + fill + [tap_cell]:
    if name not in lef_cells:
        raise SystemExit(f"{name} has no LEF")
for label, cells in (("clock buffers", clock_buffers), ("clock inverters", clock_inverters), ("tie high", tie_high),
                     ("tie low", tie_low), ("fill", fill)):
    if not cells:
        raise SystemExit(f"no {label} cell")


def tie_pin(name):
    return next(pin for pin, data in library[name]["pins"].items() if data.get("direction") == "output")


# TECHNOLOGY LEF
tech_lef = Path(expand(make["TECH_LEF"], primary))
tech = tech_lef.read_text()
layers = re.findall(r"^LAYER (\S+)\n\s*TYPE (\w+) ;", tech, re.M)
routing = [name for name, kind in layers if kind == "ROUTING"]
top = args.top_signal_layer
if routing.index(top) > routing.index(make["MAX_ROUTING_LAYER"]):
    raise SystemExit(f"{top} lies above the platform's top routing layer")
supply = [name for name in routing if re.fullmatch(r"M\d+", name) and routing.index(name) > routing.index(top)]
removed = [name for name in routing if not re.fullmatch(r"M\d+", name)]


def block(kind, name):
    return re.compile(rf"^{kind} {re.escape(name)}\b.*?^END {re.escape(name)}\s*\n", re.S | re.M)


notes = []
for layer in removed:
    cut_below = routing[routing.index(layer) - 1]
    cut = layers[[name for name, _ in layers].index(layer) - 1][0]
    tech = block("LAYER", layer).sub("", tech)
    tech = block("LAYER", cut).sub("", tech)
    for via in re.findall(rf"^VIA (\S+)[^\n]*\n(?:(?!^END).)*?LAYER {layer} ;", tech, re.S | re.M):
        tech = block("VIA", via).sub("", tech)
    for rule in re.findall(rf"^VIARULE (\S+)[^\n]*\n(?:(?!^END).)*?LAYER {layer} ;", tech, re.S | re.M):
        tech = block("VIARULE", rule).sub("", tech)
    notes.append(f"removed {layer} and {cut} above {cut_below}")
if re.search(rf"\b({'|'.join(removed)})\b", tech):
    raise SystemExit("a removed layer is still named in the technology LEF")

deck = (platform / "drc" / "asap7.lydrc").read_text()
deck_spacing = {}
for cut, value in re.findall(r"^(v\d)\.space\((\d+)\.nm, euclidian\)\.output\(\"V\d\.S\.[\d-]+\", \"[^\"]*Min\. spacing between", deck, re.M):
    deck_spacing[cut.upper()] = int(value) / 1000
for cut, spacing in sorted(deck_spacing.items()):
    layer = block("LAYER", cut).search(tech)
    if not layer:
        continue
    text = layer.group(0)
    plain = re.search(r"^\s*SPACING ([\d.]+) ;", text, re.M)
    table = re.search(r"DEFAULT ([\d.]+)", text)
    if table and float(table.group(1)) < spacing:
        text = text.replace(table.group(0), f"DEFAULT {spacing:.3f}")
        notes.append(f"{cut} cut spacing {table.group(1)} raised to the deck's {spacing:.3f}")
    if plain and float(plain.group(1)) < spacing:
        text = text.replace(plain.group(0), plain.group(0).replace(plain.group(1), f"{spacing:.3f}"))
        notes.append(f"{cut} cut spacing {plain.group(1)} raised to the deck's {spacing:.3f}")
    tech = tech.replace(layer.group(0), text)

# Corner-to-corner cut spacing. For V0 to V3 the deck measures two cuts whose
# projections do not overlap corner to corner: 23 nm where both end a wire with
# a 5 nm end cap (VN.S.2), 27 nm where one does (VN.S.4) and 30 nm where
# neither does (VN.S.3). The router's cut spacing rules have no end-cap
# condition, but it measures a cut layer's plain SPACING edge to edge in any
# direction, so a SPACING of 23 nm holds VN.S.2 between every pair of cuts.
# The router's vias end a wire with such a cap. Holding 30 nm everywhere would
# also hold VN.S.3 and VN.S.4, but it forbids the diagonal pair of cuts on
# neighbouring tracks (25.5 nm) that the deck allows with end caps, and the
# router's first passes left five to fifteen times the markers (run v1_spacing).
# Only cuts that the router places (V1 and up) are raised, and only where the
# LEF holds less.
corner_spacing = {}
for cut, value in re.findall(r"^(v\d)\.edges[^\n]*?(\d+)\.nm, euclidian\)[^\n]*?\.output\(\"V\d\.S\.\d+\", "
                             r"\"[^\"]*corner-to-corner spacing between two V\d instances\W+both with a", deck, re.M):
    corner_spacing[cut.upper()] = int(value) / 1000
if not corner_spacing:
    raise SystemExit("the deck holds no corner-to-corner cut spacing rule for cuts with end caps")
for cut, spacing in sorted(corner_spacing.items()):
    layer = block("LAYER", cut).search(tech)
    if not layer or cut == "V0":
        continue
    text = layer.group(0)
    plain = re.search(r"^\s*SPACING ([\d.]+) ;", text, re.M)
    table = re.search(r"DEFAULT ([\d.]+)", text)
    if not plain and not table:
        raise SystemExit(f"{cut} has no cut spacing that the corner rule can raise")
    if table and float(table.group(1)) < spacing:
        text = text.replace(table.group(0), f"DEFAULT {spacing:.3f}")
        notes.append(f"{cut} cut spacing {table.group(1)} raised to the deck's corner-to-corner {spacing:.3f}")
    if plain and float(plain.group(1)) < spacing:
        text = text.replace(plain.group(0), plain.group(0).replace(plain.group(1), f"{spacing:.3f}"))
        notes.append(f"{cut} cut spacing {plain.group(1)} raised to the deck's corner-to-corner {spacing:.3f}")
    tech = tech.replace(layer.group(0), text)
for rule in re.finditer(r"^VIARULE (\S+) GENERATE.*?^END \1", tech, re.S | re.M):
    text = rule.group(0)
    cut = re.search(r"LAYER (V\d) ;\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;\s*SPACING ([\d.]+) BY ([\d.]+) ;", text)
    if not cut or cut.group(1) not in deck_spacing:
        continue
    width = float(cut.group(4)) - float(cut.group(2))
    height = float(cut.group(5)) - float(cut.group(3))
    least = deck_spacing[cut.group(1)]
    pitch_x = max(float(cut.group(6)), round(width + least, 3))
    pitch_y = max(float(cut.group(7)), round(height + least, 3))
    if (pitch_x, pitch_y) != (float(cut.group(6)), float(cut.group(7))):
        spacing_text = cut.group(0).split("SPACING")[0] + f"SPACING {pitch_x:.3f} BY {pitch_y:.3f} ;"
        tech = tech.replace(text, text.replace(cut.group(0), spacing_text))
        notes.append(f"VIARULE {rule.group(1)} pitch raised to {pitch_x:.3f} by {pitch_y:.3f}")
(out / "tech.lef").write_text(tech)

# TRACKS
tracks = (platform / "openRoad" / "make_tracks.tcl").read_text().splitlines()
kept = [line for line in tracks if not re.match(rf"make_tracks ({'|'.join(removed)})\b", line)]
(out / "tracks.tcl").write_text("\n".join(kept) + "\n")

# LAYER RC
rc_text = (platform / "setRC.tcl").read_text()
rules = (platform / "rcx_patterns.rules").read_text()
added = []
for layer in [name for name in routing if re.fullmatch(r"M\d+", name)]:
    if re.search(rf"set_layer_rc -layer {layer} ", rc_text):
        continue
    number = layer[1:]
    match = re.search(rf"^Metal {number} RESOVER 0\nDIST count \d+ width [\d.]+\n0 0 0 ([\d.eE+-]+)", rules, re.M)
    if not match:
        raise SystemExit(f"no resistance for {layer} in the extraction rules")
    added.append(f"set_layer_rc -layer {layer} -resistance {float(match.group(1)):.5E}")
kit_rc = rc_text.rstrip("\n") + "\n\n" + "\n".join(added) + "\n"

# The fitted table stands in rc.tcl for every pre-route stage, and the kit's
# table is kept beside it for the comparison.
if args.rc_table:
    (out / "rc_kit.tcl").write_text(kit_rc)
    (out / "rc.tcl").write_text(Path(args.rc_table).read_text())
else:
    (out / "rc.tcl").write_text(kit_rc)


# WRITE LISTS
def write_list(name, cells):
    (out / name).write_text("".join(cell + "\n" for cell in cells))


write_list("dont_use.txt", dont_use)
write_list("synth_dont_use.txt", synth_dont_use)
write_list("clock_buffers.txt", clock_buffers)
write_list("clock_inverters.txt", clock_inverters)
write_list("clock_gates.txt", clock_gates)
write_list("hold_cells.txt", hold)
write_list("tie_cells.txt", [f"{tie_high[0]} {tie_pin(tie_high[0])}", f"{tie_low[0]} {tie_pin(tie_low[0])}"])
write_list("fill_cells.txt", fill)
write_list("tap_cells.txt", [tap_cell])
for corner in corners:
    write_list(f"libs_{corner}.txt", [str(path) for path in cell_libs[corner] + macro_libs])
write_list("lefs.txt", [str(path) for path in sc_lefs + macro_lefs])


def kind(name):
    cell = library[name]
    if name in scan_flops:
        return "scan_flop"
    if cell["ff"]:
        return "flop"
    if cell["latch"]:
        return "latch"
    if cell["icg"]:
        return "clock_gate"
    if name in by_class("CORE TIEHIGH") + by_class("CORE TIELOW"):
        return "tie"
    if is_buffer(cell, False):
        return "buffer"
    if is_buffer(cell, True):
        return "inverter"
    return "logic"


write_list("cell_kinds.tsv", [f"{name}\t{kind(name)}" for name in names] + [f"{macro}\tmacro" for macro in args.macros])
write_list("barred.tsv", [f"{name}\t{reason}" for name, reason in sorted(barred.items())])
write_list("technology.txt", notes + [f"added {line}" for line in added])


def tcl_list(cells):
    return "{" + " ".join(str(cell) for cell in cells) + "}"


lines = [
    "set setup(dir) [file dirname [file normalize [info script]]]",
    "set setup(tech_lef) $setup(dir)/tech.lef",
    f"set setup(cell_lefs) {tcl_list(sc_lefs)}",
    f"set setup(macro_lefs) {tcl_list(macro_lefs)}",
    f"set setup(corners) {tcl_list(corners)}",
]
lines += [f"set setup(libs,{corner}) {tcl_list(cell_libs[corner] + macro_libs)}" for corner in corners]
lines += [
    "set setup(tracks) $setup(dir)/tracks.tcl",
    "set setup(rc) $setup(dir)/rc.tcl",
    f"set setup(site) {make['PLACE_SITE']}",
    f"set setup(tap_cell) {tap_cell}",
    f"set setup(tap_distance) {tap_distance:g}",
    f"set setup(signal_layers) {{{make['MIN_ROUTING_LAYER']} {top}}}",
    f"set setup(clock_layers) {{{make['MIN_CLK_ROUTING_LAYER']} {top}}}",
    f"set setup(supply_layers) {tcl_list(supply)}",
    f"set setup(vt) {tcl_list(args.vt)}",
    f"set setup(dont_use) {tcl_list(dont_use)}",
    f"set setup(clock_buffers) {tcl_list(clock_buffers)}",
    f"set setup(clock_inverters) {tcl_list(clock_inverters)}",
    f"set setup(clock_gates) {tcl_list(clock_gates)}",
    f"set setup(hold_cells) {tcl_list(hold)}",
    f"set setup(tie_high) {{{tie_high[0]} {tie_pin(tie_high[0])}}}",
    f"set setup(tie_low) {{{tie_low[0]} {tie_pin(tie_low[0])}}}",
    f"set setup(fill_cells) {tcl_list(fill)}",
]
if make["PLACE_SITE"] not in {cell["site"] for cell in lef_cells.values()}:
    raise SystemExit(f"site {make['PLACE_SITE']} is used by no cell")
(out / "setup.tcl").write_text("\n".join(lines) + "\n")
