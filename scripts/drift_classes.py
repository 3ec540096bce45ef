import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

LONG_NET_UM = 20.0      # routed length past which a net counts as long
LATE_DERATE = 1.05      # the SDC's late cell derate, taken by the load effect too
BESIDE_MACRO_UM = 10.0  # register clock pin this close to a macro outline
CLOSURE_PS = 0.01       # a report's required time against its own terms

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

listing = commands.add_parser("endpoints", help="endpoint list for drift_paths.tcl")
listing.add_argument("--signoff", required=True, help="endpoint slacks at sign-off, from stage_slacks.tcl")
listing.add_argument("--paths", help="sign-off's worst paths, whose startpoints the stages also time")
listing.add_argument("--count", type=int, default=1000)
listing.add_argument("--write", required=True)

classify = commands.add_parser("classify", help="drift of each stage by cause")
classify.add_argument("--signoff", required=True, help="folder with signoff.tsv, signoff_paths.rpt, "
                      "signoff_instances.tsv and signoff_clock_pins.tsv")
classify.add_argument("--stage", action="append", required=True, metavar="NAME=FOLDER",
                      help="folder with NAME.tsv, NAME_paths.rpt and NAME_instances.tsv")
classify.add_argument("--added", action="append", default=[], metavar="NAME=TABLE",
                      help="instance table of a database between the timed stages, in flow order")
classify.add_argument("--order", nargs="+", required=True,
                      help="every stage and added database in flow order, which names the one that added a cell")
classify.add_argument("--margins", required=True, help="margins in force (setup(margin,STAGE) in Tcl)")
classify.add_argument("--nets", required=True, help="routed length by layer of every net, from make rc")
classify.add_argument("--drivers", required=True, help="drive resistance of every library output")
classify.add_argument("--count", type=int, default=1000)
classify.add_argument("--above", action="append", default=[], metavar="STAGE=PS",
                      help="the same counts for the endpoints of STAGE whose drift is above PS")
classify.add_argument("--examples", type=int, default=3)
classify.add_argument("--table", help="components of every endpoint outside its margin")
classify.add_argument("--explain", action="append", default=[], metavar="STAGE=ENDPOINT",
                      help="list the aligned segments of one endpoint's paths")
classify.add_argument("--report", required=True)
args = parser.parse_args()


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def clean(name):
    return name.replace("\\", "")


def read_slacks(path):
    if not Path(path).is_file():
        fail(f"no endpoint slack table {path}")
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != "endpoint\tslack_ps":
        fail(f"{path} is not an endpoint slack table")
    slacks = {}
    for line in lines[1:]:
        endpoint, slack = line.split("\t")
        slacks[clean(endpoint)] = float(slack)
    return slacks


def worst_endpoints(slacks, count, path):
    if len(slacks) < count:
        fail(f"{path} has {len(slacks)} endpoints, fewer than {count}")
    return sorted(slacks, key=lambda endpoint: slacks[endpoint])[:count]


def read_table(path, key):
    if not Path(path).is_file():
        fail(f"no table {path}")
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    if key not in header:
        fail(f"{path} has no column {key}")
    rows = {}
    for line in lines[1:]:
        row = dict(zip(header, line.split("\t")))
        rows[clean(row[key])] = row
    return rows


# PATH REPORTS
# Reports are drift_paths.tcl's full_clock_expanded paths with three decimals,
# whose number columns end at fixed places.
COLUMNS = ((0, 8), (8, 17), (17, 26), (26, 35))
POINT = re.compile(r"([v^]) (\S+) \((.*)\)$")


def number(text):
    text = text.strip()
    return float(text) if text else None


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def parse_path(lines):
    path = {"start": None, "end": None, "start_port": False}
    rows = []
    section = "arrival"
    for line in lines:
        if line.startswith("Startpoint: "):
            path["start"] = clean(line.split()[1])
            path["start_port"] = "input port" in line
            continue
        if line.startswith("Endpoint: "):
            path["end"] = clean(line.split()[1])
            continue
        if len(line) < 36 or line.startswith(("---", "[")):
            continue
        try:
            cap, slew, delay, time = (number(line[first:last]) for first, last in COLUMNS)
        except ValueError:
            continue
        text = line[35:].strip()
        if text.endswith(" (net)") and time is None:
            if rows and rows[-1]["point"]:
                rows[-1]["net"] = clean(text[:-6])
            continue
        if time is None:
            continue
        if text.startswith("slack"):
            path["slack"] = time
            continue
        if section == "done":
            continue
        point = POINT.match(text)
        row = {"section": section, "point": bool(point), "text": text, "cap": cap, "slew": slew,
               "delay": delay or 0.0, "time": time, "net": None}
        if point:
            row["edge"], row["pin"], row["cell"] = point.groups()
            row["pin"] = clean(row["pin"])
            row["instance"] = instance_of(row["pin"])
        rows.append(row)
        if text == "data arrival time":
            path["arrival"] = time
            section = "required"
        elif text == "data required time":
            path["required"] = time
            section = "done"
    if "slack" not in path or "required" not in path or path["start"] is None:
        return None

    arrival = [row for row in rows if row["section"] == "arrival"]
    required = [row for row in rows if row["section"] == "required"]
    launch_edge = next(row["time"] for row in arrival if not row["point"] and row["text"].startswith("clock "))
    capture_edge = next(row["time"] for row in required if not row["point"] and row["text"].startswith("clock "))
    points = [row for row in arrival if row["point"]]
    start = path["start"]
    first = next(index for index, row in enumerate(points) if row["pin"] == start or row["instance"] == start)
    path["launch_clock"] = points[:first]
    path["data"] = points[first:]
    path["launch"] = points[first]["time"] - launch_edge
    path["data_delay"] = path["arrival"] - points[first]["time"]

    # The capture clock pin's arrival is on the line before the uncertainty.
    uncertainty = next(index for index, row in enumerate(required) if row["text"] == "clock uncertainty")
    path["capture_clock"] = [row for row in required[:uncertainty] if row["point"]]
    path["capture"] = required[uncertainty - 1]["time"] - capture_edge
    path["uncertainty"] = -required[uncertainty]["delay"]
    path["crpr"] = next((row["delay"] for row in required if row["text"] == "clock reconvergence pessimism"), 0.0)
    checks = [row for row in required[uncertainty + 1:] if not row["point"]
              and row["text"] not in ("clock reconvergence pessimism", "data required time")]
    path["check"] = checks[0]["text"] if checks else "none"
    path["setup"] = -checks[0]["delay"] if checks else 0.0
    path["period"] = capture_edge - launch_edge
    path["ideal"] = any(row["text"] == "clock network delay (ideal)" for row in required)
    expected = capture_edge + path["capture"] - path["uncertainty"] + path["crpr"] - path["setup"]
    path["closure"] = path["required"] - expected
    return path


def read_paths(path):
    if not Path(path).is_file():
        fail(f"no path report {path}")
    reports = {}
    kind = None
    endpoint = None
    block = []

    def close():
        if kind in ("WORST", "FROM"):
            parsed = parse_path(block)
            if parsed is None:
                fail(f"{path}: the {kind} path to {endpoint} has no slack")
            if abs(parsed["closure"]) > CLOSURE_PS:
                fail(f"{path}: the {kind} path to {endpoint} does not add up ({parsed['closure']:.3f} ps)")
            reports[(kind, endpoint)] = parsed

    for line in Path(path).read_text().splitlines():
        head = line.split(" ")
        if head[0] in ("WORST", "FROM", "MISSING", "NOSTART") and len(head) >= 2:
            close()
            kind = head[0]
            endpoint = clean(head[1])
            block = []
            if kind in ("MISSING", "NOSTART"):
                reports[(kind, endpoint)] = None
            continue
        block.append(line)
    close()
    return reports


# ENDPOINT LIST
if args.command == "endpoints":
    slacks = read_slacks(args.signoff)
    worst = worst_endpoints(slacks, args.count, args.signoff)
    starts = {}
    if args.paths:
        reports = read_paths(args.paths)
        for endpoint in worst:
            report = reports.get(("WORST", endpoint))
            if report is None:
                fail(f"{args.paths} has no worst path to {endpoint}")
            starts[endpoint] = report["start"]
    Path(args.write).write_text("".join(f"{endpoint}\t{starts[endpoint]}\n" if endpoint in starts else f"{endpoint}\n"
                                        for endpoint in worst))
    print(f"{len(worst)} endpoints written to {args.write}")
    sys.exit(0)


# TABLES
signoff_folder = Path(args.signoff)
signoff_slacks = read_slacks(signoff_folder / "signoff.tsv")
worst = worst_endpoints(signoff_slacks, args.count, signoff_folder / "signoff.tsv")
signoff_paths = read_paths(signoff_folder / "signoff_paths.rpt")
signoff_instances = read_table(signoff_folder / "signoff_instances.tsv", "instance")
clock_pins = read_table(signoff_folder / "signoff_clock_pins.tsv", "pin")
margins = {name: float(value) for name, value in
           re.findall(r"set\s+setup\(margin,(\w+)\)\s+(-?[\d.]+)", Path(args.margins).read_text())}

lengths = {}
for name, row in read_table(args.nets, "net").items():
    lengths[name] = sum(float(value) for column, value in row.items() if column.startswith("length_"))
drive = {name: float(row["drive_kohm"]) for name, row in read_table(args.drivers, "master_pin").items()
         if row["drive_kohm"] not in ("", "0")}

stages = {}
for entry in args.stage:
    name, folder = entry.split("=", 1)
    folder = Path(folder)
    stages[name] = {"slacks": read_slacks(folder / f"{name}.tsv"),
                    "paths": read_paths(folder / f"{name}_paths.rpt"),
                    "instances": set(read_table(folder / f"{name}_instances.tsv", "instance"))}
absent = [name for name in stages if name not in margins]
if absent:
    fail(f"{args.margins} sets no margin for {' '.join(absent)}")

instance_sets = {name: stage["instances"] for name, stage in stages.items()}
for entry in args.added:
    name, table = entry.split("=", 1)
    instance_sets[name] = set(read_table(table, "instance"))
unordered = [name for name in instance_sets if name not in args.order]
if unordered:
    fail(f"--order leaves out {' '.join(unordered)}")

# The first database in flow order that holds an instance is the stage that
# added it. Instances found in none of them came after the last one.
added_by = {}
for name in reversed(args.order):
    if name in instance_sets:
        for instance in instance_sets[name]:
            added_by[instance] = name

# Macro outlines, for the registers beside them
macros = []
for instance in sorted({instance_of(pin) for pin, row in clock_pins.items() if row["kind"] == "macro"}):
    row = signoff_instances[instance]
    macros.append(tuple(float(row[column]) for column in ("x0_um", "y0_um", "x1_um", "y1_um")))


def later_stage(instance):
    return added_by.get(instance, f"after {args.order[-1]}")


def cell_kind(instance):
    if re.fullmatch(r"hold\d+", instance):
        return "hold"
    if "clock_delay" in instance or instance.startswith(("delaybuf", "clkbuf", "clkload")):
        return "clock tree"
    if instance.startswith("eco"):
        return "eco"
    if re.fullmatch(r"(place|rebuffer|split|wire|clone|gain|max_cap|max_length|load_slew)\d*", instance) \
            or re.fullmatch(r"(input|output)\d+", instance):
        return "repair buffer"
    return "other"


def beside_macro(pin):
    row = clock_pins.get(pin)
    if row is None or row["x_um"] == "-":
        return False
    x, y = float(row["x_um"]), float(row["y_um"])
    for x0, y0, x1, y1 in macros:
        if max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1) <= BESIDE_MACRO_UM:
            return True
    return False


def clock_subclass(path):
    launch_pin = path["data"][0]["pin"]
    capture_pin = path["capture_clock"][-1]["pin"] if path["capture_clock"] else None
    pins = [pin for pin in (launch_pin, capture_pin) if pin]
    if path["start_port"]:
        return "port budget"
    rows = [clock_pins.get(pin) for pin in pins]
    if any(row and row["kind"] == "macro" for row in rows):
        return "macro clock pin"
    if any(row and row["kind"] == "clock_gate" for row in rows):
        return "clock gate enable"
    if any(beside_macro(pin) for pin in pins):
        return "register beside a macro"
    if any(row and row["kind"] != "macro" and row["source"] != "-" for row in rows):
        return "register behind a clock gate"
    return "tree spread"


# PATH ALIGNMENT
# Pins on both paths cut them into segments. A segment of one arc is a cell or
# a net of both paths. A longer one was restructured, and its arcs are taken
# one by one on each side.
def arcs(points, first, last):
    found = []
    for index in range(first + 1, last + 1):
        point, before = points[index], points[index - 1]
        if point["instance"] == before["instance"]:
            found.append({"kind": "cell", "instance": point["instance"], "master": point["cell"],
                          "delay": point["delay"]})
        else:
            found.append({"kind": "net", "net": before["net"], "delay": point["delay"]})
    return found


def align(stage_points, signoff_points):
    stage_index = {point["pin"]: index for index, point in enumerate(stage_points)}
    common = []
    last = -1
    for index, point in enumerate(signoff_points):
        at = stage_index.get(point["pin"])
        if at is not None and at > last:
            common.append((index, at))
            last = at
    segments = []
    for (first, stage_first), (second, stage_second) in zip(common, common[1:]):
        before, after = signoff_points[first], signoff_points[second]
        stage_before, stage_after = stage_points[stage_first], stage_points[stage_second]
        delta = (after["time"] - before["time"]) - (stage_after["time"] - stage_before["time"])
        if second == first + 1 and stage_second == stage_first + 1:
            if after["instance"] == before["instance"]:
                segments.append({"kind": "cell", "delta": delta, "instance": after["instance"], "pin": after["pin"],
                                 "master": after["cell"], "stage_master": stage_after["cell"],
                                 "cap": after["cap"], "stage_cap": stage_after["cap"],
                                 "slew_in": before["slew"], "stage_slew_in": stage_before["slew"],
                                 "net": after["net"], "delay": after["delay"]})
            else:
                segments.append({"kind": "net", "delta": delta, "net": before["net"], "delay": after["delay"]})
            continue
        segments.append({"kind": "restructured", "delta": delta,
                         "signoff_arcs": arcs(signoff_points, first, second),
                         "stage_arcs": arcs(stage_points, stage_first, stage_second)})
    if not common:
        return [], False
    whole = (common[0][0] == 0 and common[-1][0] == len(signoff_points) - 1
             and common[0][1] == 0 and common[-1][1] == len(stage_points) - 1)
    return segments, whole


def net_component(net):
    return "long nets" if lengths.get(net, 0.0) > LONG_NET_UM else "short nets"


def load_effect(segment):
    output = f"{segment['master']}/{segment['pin'].rsplit('/', 1)[1]}"
    if segment["cap"] is None or segment["stage_cap"] is None:
        return 0.0
    return drive.get(output, 0.0) * (segment["cap"] - segment["stage_cap"]) * LATE_DERATE


# The library's drive resistance overstates the slope at these loads, since
# the paths' cells change delay by about a third of it per fF. The factor is
# fitted on the cells of each stage whose master and input slew stay the same.
def load_factor(name):
    sums = [0.0, 0.0]
    for endpoint in worst:
        stage_path = stages[name]["paths"].get(("FROM", endpoint)) or stages[name]["paths"][("WORST", endpoint)]
        segments, _ = align(stage_path["data"], signoff_paths[("WORST", endpoint)]["data"])
        for segment in segments[1:]:
            if segment["kind"] != "cell" or segment["master"] != segment["stage_master"]:
                continue
            if segment["slew_in"] is None or segment["stage_slew_in"] is None:
                continue
            if abs(segment["slew_in"] - segment["stage_slew_in"]) > 1.0:
                continue
            load = load_effect(segment)
            if abs(load) < 1.0:
                continue
            sums[0] += load * segment["delta"]
            sums[1] += load * load
    return sums[0] / sums[1] if sums[1] else 1.0


def restructured(segment, components, later, stage_instances):
    # Sign-off arcs add, the stage's arcs subtract, so the parts sum to the delta.
    longest = max((lengths.get(arc["net"], 0.0) for arc in segment["signoff_arcs"] if arc["kind"] == "net"), default=0.0)
    fallback = "long nets" if longest > LONG_NET_UM else "short nets"
    for side, sign in (("signoff_arcs", 1), ("stage_arcs", -1)):
        for arc in segment[side]:
            if arc["kind"] == "net":
                component = net_component(arc["net"]) if arc["net"] in lengths else fallback
            elif sign > 0 and arc["instance"] not in stage_instances:
                component = "added cells"
                later[f"{cell_kind(arc['instance'])}, {later_stage(arc['instance'])}"] += arc["delay"]
            elif sign < 0 and arc["instance"] not in signoff_instances:
                component = "cells removed later"
            else:
                component = "different route"
            components[component] += sign * arc["delay"]


def data_components(segments, factor, components, later, notes, stage_instances, own):
    # A driver whose load changed because the cells behind it were restructured
    # takes that load effect into the restructuring.
    driven_by_own = set()
    for index, segment in enumerate(segments):
        if segment["kind"] == "net":
            components[net_component(segment["net"])] += segment["delta"]
            notes[f"net {segment['net']}"] += segment["delta"]
            if segment["net"] in driven_by_own:
                notes["own hold cells, drift"] += segment["delta"]
        elif segment["kind"] == "cell":
            load = factor * load_effect(segment)
            following = segments[index + 1] if index + 1 < len(segments) else None
            if following and following["kind"] == "restructured":
                kinds = Counter("added cells" if arc["instance"] not in stage_instances else "different route"
                                for arc in following["signoff_arcs"] if arc["kind"] == "cell")
                component = kinds.most_common(1)[0][0] if kinds else "cells removed later"
            else:
                component = net_component(segment["net"])
                notes[f"net {segment['net']}"] += load
            components[component] += load
            rest = segment["delta"] - load
            components["resized or Vt swap" if segment["master"] != segment["stage_master"] else "input slew"] += rest
            segment["load"] = load
            if segment["instance"] in own:
                notes["own hold cells, delay at sign-off"] += segment["delay"]
                notes["own hold cells, drift"] += segment["delta"]
                driven_by_own.add(segment["net"])
        else:
            restructured(segment, components, later, stage_instances)


CLASSES = {"clock": 1, "added cells": 2, "long nets": 3, "resized or Vt swap": 4, "input slew": 4,
           "different startpoint": 5, "different route": 5, "cells removed later": 5, "setup time": 5,
           "short nets": 5, "unaligned": 5}
CLASS_NAMES = {1: "clock term", 2: "cells added later", 3: "long nets", 4: "cell delay change", 5: "other"}


def decompose(name, endpoint, factor):
    stage = stages[name]
    signoff_path = signoff_paths[("WORST", endpoint)]
    worst_path = stage["paths"][("WORST", endpoint)]
    stage_path = stage["paths"].get(("FROM", endpoint)) or worst_path
    drift = stage["slacks"][endpoint] - signoff_slacks[endpoint]
    components = Counter()
    later = Counter()
    notes = Counter()
    components["different startpoint"] = worst_path["slack"] - stage_path["slack"]

    # CLOCK TERM
    # Capture less launch, with CRPR and uncertainty. Clock cells that a later
    # stage added are taken out of it into the added cells.
    clock = (stage_path["capture"] - stage_path["launch"] + stage_path["crpr"] - stage_path["uncertainty"]) \
        - (signoff_path["capture"] - signoff_path["launch"] + signoff_path["crpr"] - signoff_path["uncertainty"])
    if not stage_path["ideal"]:
        for side, sign in (("launch_clock", 1), ("capture_clock", -1)):
            segments, _ = align(stage_path[side], signoff_path[side])
            for segment in segments:
                if segment["kind"] != "restructured":
                    continue
                for arc in segment["signoff_arcs"]:
                    if arc["kind"] == "cell" and arc["instance"] not in stage["instances"]:
                        later[f"{cell_kind(arc['instance'])}, {later_stage(arc['instance'])}"] += sign * arc["delay"]
                        components["added cells"] += sign * arc["delay"]
                        clock -= sign * arc["delay"]
    components["clock"] = clock
    components["setup time"] = signoff_path["setup"] - stage_path["setup"]

    # DATA PATH
    own = {instance for instance in stage["instances"]
           if added_by.get(instance) == name and cell_kind(instance) == "hold"}
    segments, whole = align(stage_path["data"], signoff_path["data"])
    if whole:
        data_components(segments, factor, components, later, notes, stage["instances"], own)
    else:
        components["unaligned"] += signoff_path["data_delay"] - stage_path["data_delay"]
    if f"{name}={endpoint}" in args.explain:
        explain(name, endpoint, worst_path, stage_path, signoff_path, segments, components)
    residual = drift - sum(components.values())
    return {"endpoint": endpoint, "drift": drift, "components": components, "later": later, "notes": notes,
            "residual": residual, "subclass": clock_subclass(signoff_path),
            "start": signoff_path["start"], "stage_start": worst_path["start"]}


def explain(name, endpoint, worst_path, stage_path, signoff_path, segments, components):
    print(f"{name} {endpoint}: worst from {worst_path['start']} slack {worst_path['slack']:.1f}, "
          f"from {stage_path['start']} slack {stage_path['slack']:.1f}, sign-off {signoff_path['slack']:.1f}")
    print(f"  stage / sign-off: launch {stage_path['launch']:.1f} / {signoff_path['launch']:.1f}, "
          f"capture {stage_path['capture']:.1f} / {signoff_path['capture']:.1f}, "
          f"crpr {stage_path['crpr']:.1f} / {signoff_path['crpr']:.1f}, setup {stage_path['setup']:.1f} / {signoff_path['setup']:.1f}")
    for segment in segments:
        if segment["kind"] == "cell":
            print(f"  cell  {segment['delta']:+7.1f}  {segment['instance']} {segment['stage_master']} -> {segment['master']}, "
                  f"load {segment['stage_cap']} -> {segment['cap']} fF ({segment.get('load', 0.0):+.1f} ps), "
                  f"input slew {segment['stage_slew_in']} -> {segment['slew_in']}")
        elif segment["kind"] == "net":
            print(f"  net   {segment['delta']:+7.1f}  {segment['net']} {lengths.get(segment['net'], 0.0):.1f} um")
        else:
            print(f"  restructured {segment['delta']:+7.1f}")
            for side, label in (("signoff_arcs", "sign-off"), ("stage_arcs", "stage")):
                for arc in segment[side]:
                    what = arc.get("instance") or arc.get("net")
                    print(f"      {label:<8} {arc['kind']:<4} {arc['delay']:7.1f}  {what} {arc.get('master', '')}")
    print("  components: " + ", ".join(f"{key} {value:+.1f}" for key, value in components.most_common()))


def main_component(record):
    name, value = max(record["components"].items(), key=lambda item: item[1])
    return name, value


def subclass_of(record, component):
    if component == "clock":
        return record["subclass"]
    if component == "added cells":
        return max(record["later"].items(), key=lambda item: item[1])[0] if record["later"] else "unknown"
    return component


def median(values):
    return statistics.median(values) if values else 0.0


def summary(records, label):
    lines = [label]
    by_class = defaultdict(list)
    for record in records:
        component, value = main_component(record)
        record["class"] = CLASSES[component]
        record["main"] = component
        record["main_value"] = value
        record["sub"] = subclass_of(record, component)
        by_class[record["class"]].append(record)
    lines.append(f"  {'class':<34} {'count':>5} {'median main ps':>15}")
    for number in sorted(CLASS_NAMES):
        members = by_class.get(number, [])
        lines.append(f"  {number} {CLASS_NAMES[number]:<32} {len(members):5d} "
                     f"{median([record['main_value'] for record in members]):15.1f}")
        subs = Counter(record["sub"] for record in members)
        for sub, count in subs.most_common():
            values = [record["main_value"] for record in members if record["sub"] == sub]
            lines.append(f"      {sub:<30} {count:5d} {median(values):15.1f}")
    return lines, by_class


def example_lines(by_class, count):
    lines = []
    for number in sorted(by_class):
        lines.append(f"  class {number} {CLASS_NAMES[number]}")
        chosen = sorted(by_class[number], key=lambda record: -record["drift"])
        picked = []
        for record in chosen:
            if record["sub"] not in [other["sub"] for other in picked] or len(picked) >= len(set(r["sub"] for r in chosen)):
                picked.append(record)
            if len(picked) == count:
                break
        for record in picked:
            terms = ", ".join(f"{name} {value:+.1f}" for name, value in
                              sorted(record["components"].items(), key=lambda item: -abs(item[1])) if abs(value) >= 0.5)
            lines.append(f"    {record['endpoint']}  drift {record['drift']:+.1f} ps, {record['sub']}, "
                         f"from {record['start']}: {terms}")
    return lines


# DRIFT BY CAUSE
report = [f"{args.count} worst sign-off setup endpoints of core_clk, slack {signoff_slacks[worst[0]]:.1f} to "
          f"{signoff_slacks[worst[-1]]:.1f} ps", ""]
table = ["stage\tendpoint\tstartpoint\tdrift_ps\tclass\tsubclass\tmain_ps\tresidual_ps\t" + "\t".join(CLASSES)]
above = {}
for entry in args.above:
    stage, value = entry.split("=", 1)
    above[stage] = float(value)

for name in stages:
    margin = margins[name]
    missing = [endpoint for endpoint in worst if ("WORST", endpoint) not in stages[name]["paths"]
               or stages[name]["paths"][("WORST", endpoint)] is None]
    if missing:
        fail(f"{len(missing)} of the worst endpoints have no path at {name}, first {missing[0]}")
    factor = load_factor(name)
    records = [decompose(name, endpoint, factor) for endpoint in worst]
    outside = [record for record in records if record["drift"] > margin]
    share = 100 * (len(records) - len(outside)) / len(records)
    lines, by_class = summary(outside, f"{name}: {len(outside)} endpoints outside the margin of {margin:g} ps "
                                       f"({share:.1f}% inside)")
    report += lines
    residuals = [abs(record["residual"]) for record in records]
    total = sum(record["drift"] for record in outside)
    explained = sum(sum(record["components"].values()) for record in outside)
    report.append(f"  load effect taken as {factor:.3f} of drive resistance times the change of load")
    report.append(f"  residual over all {len(records)}: median {median(residuals):.3f} ps, largest {max(residuals):.3f} ps; "
                  f"outside the margin the components sum to {explained:.1f} of {total:.1f} ps of drift")
    carried = sum(record["main_value"] for record in outside)
    report.append(f"  the main components alone carry {carried:.0f} ps of it")
    sums = Counter()
    for record in outside:
        sums.update(record["components"])
    report.append("  component sums outside the margin (ps): " +
                  ", ".join(f"{key} {value:+.0f}" for key, value in sums.most_common()))
    later = Counter()
    for record in outside:
        later.update(record["later"])
    if later:
        report.append("  cells added later, delay by kind and stage (ps): " +
                      ", ".join(f"{key} {value:+.0f}" for key, value in later.most_common()))
    notes = Counter()
    for record in outside:
        notes.update(record["notes"])
    # What each class alone costs: the endpoints that its removal brings inside
    inside = len(records) - len(outside)
    gains = []
    for number in sorted(CLASS_NAMES):
        back = sum(record["drift"] - sum(value for key, value in record["components"].items()
                                          if CLASSES[key] == number) <= margin for record in outside)
        gains.append(f"{number} {back} ({100 * (inside + back) / len(records):.1f}%)")
    report.append("  outside endpoints brought inside by taking out one class: " + ", ".join(gains))
    own = [record for record in outside if record["notes"].get("own hold cells, delay at sign-off")]
    if own:
        report.append(f"  hold cells that {name} added itself: on {len(own)} of the {len(outside)} paths, "
                      f"{notes['own hold cells, delay at sign-off']:.0f} ps of delay at sign-off, "
                      f"{notes['own hold cells, drift']:+.1f} ps of drift with the nets they drive, "
                      f"{sum(record['drift'] - record['notes']['own hold cells, drift'] <= margin for record in own)} "
                      "brought inside without that drift")
    nets = Counter({key[4:]: value for key, value in notes.items() if key.startswith("net ")})
    long_nets = [(net, value) for net, value in nets.most_common() if lengths.get(net, 0.0) > LONG_NET_UM][:5]
    if long_nets:
        report.append("  long nets with the most drift, summed over these endpoints (ps): " +
                      ", ".join(f"{net} ({lengths[net]:.0f} um) {value:+.0f}" for net, value in long_nets))
    report += example_lines(by_class, args.examples)
    if name in above:
        high = [record for record in records if record["drift"] > above[name]]
        lines, _ = summary(high, f"{name}: {len(high)} endpoints with drift above {above[name]:g} ps")
        report += lines
    report.append("")
    for record in outside:
        table.append("\t".join([name, record["endpoint"], record["start"], f"{record['drift']:.3f}", str(record["class"]), record["sub"],
                                f"{record['main_value']:.3f}", f"{record['residual']:.3f}"] +
                               [f"{record['components'].get(key, 0.0):.3f}" for key in CLASSES]))

Path(args.report).write_text("\n".join(report) + "\n")
if args.table:
    Path(args.table).write_text("\n".join(table) + "\n")
print("\n".join(report))
