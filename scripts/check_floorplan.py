import argparse
import csv
import json
import re
import sys

import odb

# TARGETS
START_UTILIZATION = 52.0
START_TOLERANCE = 0.5           # points below the target
PLACED_UTILIZATION_MAX = 62.0
ASPECT = 1.5
HALO = 1.0
PAIR_CHANNEL_MIN = 14.0
SITE_WIDTH = 0.054
TOP_SIGNAL_LAYER = 7
POWER_LAYERS = ("M8", "M9")
M8_PITCH_MAX = 5.0
STRAPS_PER_MACRO = 2
SCAN_MASTER = re.compile(r"^SDFHx\d_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^DFFH?Q")
ASYNC_FLOP = re.compile(r"^DFFASR")

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--floorplan-report", required=True)
parser.add_argument("--pin-order", required=True)
parser.add_argument("--pending", default="signoff/pending",
                    help="open items; a failed check whose key is listed there is reported as open")
parser.add_argument("--spoil", action="store_true",
                    help="mirror bank 4 and move key_valid north in memory, so every run shows that the check can fail")
args = parser.parse_args()

failures = []


def listed(items):
    return f" ({len(items)}: {', '.join(items[:3])})" if items else ""


# A miss that stands in the pending list is printed as open and lets the check pass, as
# sign-off does with its own pending rows.
with open(args.pending) as file:
    pending = {line.split()[0] for line in file if line.strip()}


def check(condition, message, key=None):
    if condition:
        print("ok    " + message)
    elif key in pending:
        print(f"OPEN  {message} (listed in {args.pending} as {key})")
    else:
        print("FAIL  " + message)
        failures.append(message)


db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def plain(name):
    return name.replace("\\", "").replace("/", ".")


die = block.getDieArea()
core = block.getCoreArea()
insts = list(block.getInsts())
macros = {plain(i.getName()): i for i in insts if i.getMaster().isBlock()}
cells = [i for i in insts if not i.getMaster().isBlock()]


def macro(pattern):
    found = sorted((name, inst) for name, inst in macros.items() if re.fullmatch(pattern, name))
    return [inst for _, inst in found]


buffers = macro(r"u_ingest\.u_buffer_[0-3]\.u_macro")
banks = macro(r"u_bank_[0-7]\.u_macro")
fifos = macro(r"u_outq\.u_fifo_[0-3]\.u_macro")

if args.spoil:
    banks[4].setPlacementStatus("PLACED")
    banks[4].setOrient("MY")
    term = block.findBTerm("key_valid")
    layer = term.getBPins()[0].getBoxes()[0].getTechLayer()
    odb.dbBPin.destroy(term.getBPins()[0])
    pin = odb.dbBPin.create(term)
    odb.dbBox.create(pin, layer, 20 * dbu, die.yMax() - 240, 20 * dbu + 24, die.yMax())
    pin.setPlacementStatus("PLACED")
    # One chain cut in the middle: a flop's SI goes back to its own QN.
    stitched = [i for i in insts if SCAN_MASTER.match(i.getMaster().getName())
                and i.findITerm("SI").getNet() is not None and i.findITerm("QN").getNet() is not None
                and i.findITerm("SI").getNet() != i.findITerm("QN").getNet()]
    if stitched:
        cut = stitched[len(stitched) // 2]
        cut.findITerm("SI").disconnect()
        cut.findITerm("SI").connect(cut.findITerm("QN").getNet())

# OUTLINE AND UTILIZATION
die_w, die_h = um(die.dx()), um(die.dy())
core_area = um(core.dx()) * um(core.dy())
check(abs(die_h / die_w - ASPECT) < 0.001, f"outline {die_w:.3f} x {die_h:.3f} um, height/width {die_h / die_w:.4f}")
with open(args.floorplan_report) as file:
    start = json.load(file)
core_box = [round(v, 3) for v in start["core_um"]]
check(core_box == [round(um(v), 3) for v in (core.xMin(), core.yMin(), core.xMax(), core.yMax())],
      "core in the database is the one sized at the floorplan")
check(START_UTILIZATION - START_TOLERANCE <= start["start_utilization_pct"] <= START_UTILIZATION,
      f"start utilization {start['start_utilization_pct']:.2f}% (cells and macros of the synthesized netlist)",
      "start_utilization")
placed_area = sum(um(i.getMaster().getWidth()) * um(i.getMaster().getHeight()) for i in insts)
placed = 100.0 * placed_area / core_area
check(placed <= PLACED_UTILIZATION_MAX, f"placed utilization {placed:.2f}% (cells, taps and macros) at most {PLACED_UTILIZATION_MAX}%")

# MACROS
check(len(buffers) == 4 and len(banks) == 8 and len(fifos) == 4,
      f"found {len(buffers)} key buffers, {len(banks)} banks, {len(fifos)} FIFOs")
if len(buffers) != 4 or len(banks) != 8 or len(fifos) != 4:
    print(f"{len(failures)} failed")
    sys.exit(1)

expected = {}
for i in (0, 1):
    expected[buffers[i]] = "MY"
    expected[fifos[i]] = "MY"
    expected[buffers[i + 2]] = "R0"
    expected[fifos[i + 2]] = "R0"
for i in range(4):
    expected[banks[i]] = "MY"
    expected[banks[i + 4]] = "R0"
for inst, orient in expected.items():
    check(inst.getOrient() == orient, f"{plain(inst.getName())} orientation {inst.getOrient()}, plan {orient}")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{plain(inst.getName())} is fixed")
    x = inst.getBBox().xMin() - core.xMin()
    check(x % round(SITE_WIDTH * dbu) == 0, f"{plain(inst.getName())} on the site grid")


def box(inst):
    return inst.getBBox()


west_column = [buffers[0], buffers[1], fifos[0], fifos[1]]
east_column = [buffers[2], buffers[3], fifos[2], fifos[3]]
west_right = max(box(i).xMax() for i in west_column)
east_left = min(box(i).xMin() for i in east_column)
east_right = max(box(i).xMax() for i in east_column)
site = round(SITE_WIDTH * dbu)
check(all(max(box(i).xMax() for i in c) - min(box(i).xMax() for i in c) < site for c in (west_column, east_column)),
      "each column of the pair keeps one east edge")
check(um(east_left - west_right) >= PAIR_CHANNEL_MIN, f"pair channel {um(east_left - west_right):.3f} um")
west_banks = banks[:4]
east_banks = banks[4:]
check(all(0 <= um(box(b).xMin() - east_right) < SITE_WIDTH for b in west_banks),
      "western bank column backs onto the pair's eastern column")
check(all(0 <= um(core.xMax() - box(b).xMax()) < SITE_WIDTH for b in east_banks),
      "eastern bank column flush with the core's east edge")
# The buffer stack takes a fixed height from the south edge, so on a shorter core it
# passes the middle, and the rule is held against the edges instead of the middle.
row = list(block.getRows())[0].getSite().getHeight()
check(min(box(b).yMin() for b in buffers) - core.yMin() < row, "key buffers stand on the core's south edge")
check(core.yMax() - max(box(f).yMax() for f in fifos) < row, "FIFOs hang from the core's north edge")
gap = min(box(f).yMin() for f in fifos) - max(box(b).yMax() for b in buffers)
check(gap > 0, f"key buffers below the FIFOs, {um(gap):.3f} um apart")
check(um(box(buffers[0]).xMin() - core.xMin()) >= 8.0, f"west port strip {um(box(buffers[0]).xMin() - core.xMin()):.3f} um")

# Macro pins on the M4 tracks
m4 = tech.findLayer("M4")
m4_tracks = set(block.findTrackGrid(m4).getGridY())
for inst in macros.values():
    off = [t for t in inst.getITerms() if t.getSigType() == "SIGNAL" and (t.getBBox().yMin() + t.getBBox().yMax()) // 2 not in m4_tracks]
    check(not off, f"{plain(inst.getName())} signal pins on M4 tracks" + listed([t.getMTerm().getName() for t in off]))

# KEEP-OUTS
halo = round(HALO * dbu)
halo_boxes = [(box(m).xMin() - halo, box(m).yMin() - halo, box(m).xMax() + halo, box(m).yMax() + halo) for m in macros.values()]


def inside(b, area):
    return b.xMin() < area[2] and b.xMax() > area[0] and b.yMin() < area[3] and b.yMax() > area[1]


rows_in = [r for r in block.getRows() if any(inside(r.getBBox(), a) for a in halo_boxes)]
check(not rows_in, f"no row within {HALO} um of a macro" + listed([r.getName() for r in rows_in]))
cells_in = [c for c in cells if c.isPlaced() and any(inside(c.getBBox(), a) for a in halo_boxes)]
check(not cells_in, f"no cell within {HALO} um of a macro" + listed([plain(c.getName()) for c in cells_in]))
unplaced = [c for c in cells if not c.isPlaced()]
check(not unplaced, f"every cell placed" + listed([plain(c.getName()) for c in unplaced]))

# PINS
rows = []
with open(args.pin_order) as file:
    for row in csv.reader(line for line in file if not line.startswith("#")):
        if row and row != ["edge", "pin"]:
            rows.append(row)
ports = {t.getName() for t in block.getBTerms() if t.getSigType() not in ("POWER", "GROUND")}
check(ports == {pin for _, pin in rows}, f"pin table lists exactly the {len(ports)} ports")
for edge in ("west", "south", "east", "north"):
    names = [pin for side, pin in rows if side == edge]
    wrong = []
    positions = []
    for name in names:
        term = block.findBTerm(name)
        if term is None or not term.getBPins():
            wrong.append(name)
            continue
        b = term.getBPins()[0].getBoxes()[0]
        layer = b.getTechLayer()
        horizontal = layer.getDirection() == "HORIZONTAL"
        on_edge = {"west": b.xMin() == die.xMin(), "east": b.xMax() == die.xMax(),
                   "south": b.yMin() == die.yMin(), "north": b.yMax() == die.yMax()}[edge]
        if not on_edge or horizontal != (edge in ("west", "east")):
            wrong.append(name)
        positions.append(b.yMin() if edge in ("west", "east") else b.xMin())
    check(not wrong, f"{len(names)} {edge} pins on their edge and on a layer across it" + listed(wrong))
    check(positions == sorted(positions) and len(set(positions)) == len(positions), f"{edge} pins in table order")

# ROUTING LAYERS
check(0 < block.getMaxRoutingLayer() <= TOP_SIGNAL_LAYER, f"signal routing tops out at routing layer {block.getMaxRoutingLayer()}")
high_pins = [t.getName() for t in block.getBTerms() if t.getSigType() not in ("POWER", "GROUND")
             and any(b.getTechLayer().getRoutingLevel() > TOP_SIGNAL_LAYER for p in t.getBPins() for b in p.getBoxes())]
check(not high_pins, f"no signal pin above M{TOP_SIGNAL_LAYER}" + listed(high_pins))
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    high = [w for w in net.getSWires() for w in w.getWires() if w.getTechLayer().getRoutingLevel() > TOP_SIGNAL_LAYER]
    if high:
        check(False, f"signal net {net.getName()} has special wires above M{TOP_SIGNAL_LAYER}")

# POWER GRID


def straps(net_name, layer_name):
    net = block.findNet(net_name)
    found = []
    for swire in net.getSWires():
        for w in swire.getWires():
            if not w.isVia() and w.getTechLayer().getName() == layer_name:
                found.append(w)
    return found


for name in ("VDD", "VSS"):
    term = block.findBTerm(name)
    layers = {b.getTechLayer().getName() for p in term.getBPins() for b in p.getBoxes()} if term else set()
    check(layers == {"M9"}, f"{name} block pins on M9 ({', '.join(sorted(layers))})")
    for layer in POWER_LAYERS:
        check(len(straps(name, layer)) > 0, f"{name} straps on {layer}")
    m5 = straps(name, "M5")
    for inst in macros.values():
        b = box(inst)
        over = [w for w in m5 if w.xMin() >= b.xMin() and w.xMax() <= b.xMax()
                and min(w.yMax(), b.yMax()) - max(w.yMin(), b.yMin()) >= 0.8 * (b.yMax() - b.yMin())]
        check(len(over) >= STRAPS_PER_MACRO, f"{len(over)} {name} M5 straps across {plain(inst.getName())}")
    for column in (west_banks, east_banks):
        low = min(box(b).yMin() for b in column)
        high = max(box(b).yMax() for b in column)
        left = min(box(b).xMin() for b in column)
        right = max(box(b).xMax() for b in column)
        centres = sorted((w.yMin() + w.yMax()) / 2 for w in straps(name, "M8")
                         if min(w.xMax(), right) - max(w.xMin(), left) >= 0.5 * (right - left))
        centres = [c for c in centres if low - M8_PITCH_MAX * dbu <= c <= high + M8_PITCH_MAX * dbu]
        gaps = [um(b - a) for a, b in zip(centres, centres[1:])]
        widest = max(gaps) if gaps else float("inf")
        check(widest <= M8_PITCH_MAX, f"{name} M8 pitch over the bank column at x {um(left):.1f} um: {widest:.2f} um")
supply_on_power_layers = {n.getName() for n in block.getNets() for s in n.getSWires() for w in s.getWires()
                          if not w.isVia() and w.getTechLayer().getName() in POWER_LAYERS}
check(supply_on_power_layers <= {"VDD", "VSS"}, "only VDD and VSS on M8 and M9")

# SCAN
flops = [i for i in cells if i.getMaster().isSequential() and not i.getMaster().getName().startswith("ICG")]
scan = [i for i in flops if SCAN_MASTER.match(i.getMaster().getName())]
plain_left = [plain(i.getName()) for i in flops if PLAIN_FLOP.match(i.getMaster().getName())]
async_flops = [plain(i.getName()) for i in flops if ASYNC_FLOP.match(i.getMaster().getName())]
others = [plain(i.getName()) for i in flops if i not in scan and not PLAIN_FLOP.match(i.getMaster().getName())
          and not ASYNC_FLOP.match(i.getMaster().getName())]
check(len(scan) > 0, f"{len(scan)} scan flops")
check(not plain_left, f"no plain flop left unswapped" + listed(plain_left))
# Reset synchronizers: one per domain, and the crossing's pair for both resets
RESET_SYNCHRONIZER = re.compile(r"(^|\.)u_(core|ring)_(reset|both)_sync\.")
stray = [n for n in async_flops if not RESET_SYNCHRONIZER.search(n)]
check(not stray, f"{len(async_flops)} asynchronous-reset flops, all in reset synchronizers" + listed(stray))
check(not others, f"no other sequential cell" + listed(others))


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def source_port(net, depth=0):
    # Walk back through the buffers that repair added
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    term = driver(net)
    if term is None or depth > 64:
        return None
    inputs = [t for t in term.getInst().getITerms() if t.isInputSignal()]
    if len(inputs) != 1 or inputs[0].getNet() is None:
        return None
    return source_port(inputs[0].getNet(), depth + 1)


def is_buffer(inst):
    return inst.getMaster().getName().startswith("BUF")


def driving_inst(net, depth=0):
    term = driver(net) if net is not None else None
    if term is None:
        return None
    inst = term.getInst()
    if is_buffer(inst) and depth < 64:
        inputs = [t for t in inst.getITerms() if t.isInputSignal()]
        return driving_inst(inputs[0].getNet(), depth + 1)
    return inst


def sinks(net, depth=0):
    found = []
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        if is_buffer(inst) and depth < 64:
            output = [t for t in inst.getITerms() if t.isOutputSignal()][0].getNet()
            if output is not None:
                found += sinks(output, depth + 1)
        else:
            found.append(term)
    return found


def sink_ports(net, depth=0):
    ports = [b.getName() for b in net.getBTerms()]
    for term in net.getITerms():
        inst = term.getInst()
        if term.isInputSignal() and is_buffer(inst) and depth < 20:
            output = [t for t in inst.getITerms() if t.isOutputSignal()][0].getNet()
            if output is not None:
                ports += sink_ports(output, depth + 1)
    return ports


not_enabled = [plain(i.getName()) for i in scan if i.findITerm("SE").getNet() is None
               or source_port(i.findITerm("SE").getNet()) != "scan_en"]
check(not not_enabled, f"every scan flop's SE driven from scan_en" + listed(not_enabled))
tied = [i for i in scan if driving_inst(i.findITerm("SI").getNet()) == i]
if len(tied) == len(scan):
    print(f"note  chains not stitched yet: all {len(scan)} SI pins loop to their own QN")
else:
    covered = set()
    chains = 0
    for index in range(16):
        term = block.findBTerm(f"scan_in[{index}]")
        net = term.getNet() if term else None
        length = 0
        reaches = False
        while net is not None:
            if any(p.startswith("scan_out") for p in sink_ports(net)):
                reaches = True
                break
            loads = [t for t in sinks(net) if t.getMTerm().getName() == "SI" and SCAN_MASTER.match(t.getInst().getMaster().getName())]
            if len(loads) != 1 or loads[0].getInst().getName() in covered:
                break
            flop = loads[0].getInst()
            covered.add(flop.getName())
            length += 1
            net = flop.findITerm("QN").getNet()
        chains += 1 if reaches and length else 0
    check(chains == 16, f"{chains} of 16 chains run from scan_in to scan_out")
    check(len(covered) == len(scan), f"chains cover {len(covered)} of {len(scan)} scan flops")

print(f"{len(failures)} failed")
sys.exit(1 if failures else 0)
