import argparse
import json
import re
import shutil
from pathlib import Path

# Each command writes a spoiled copy of one input, on which a check must fail.
parser = argparse.ArgumentParser()
parser.add_argument("what", choices=["database", "netlist_clock", "netlist_reset", "chains", "floorplan", "bench"])
parser.add_argument("source")
parser.add_argument("copy")
parser.add_argument("--chains", help="scan_chains.json, to pick the flop whose clock is cut")
args = parser.parse_args()
Path(args.copy).parent.mkdir(parents=True, exist_ok=True)


def plain(name):
    return name.replace("\\", "").strip()


# Rewrites one pin of every instance whose cell and name pass the test.
def tie_pin(text, wanted, pin, value):
    spoiled = []

    def rewrite(found):
        if not wanted(found[1], plain(found[2])):
            return found[0]
        spoiled.append(f"{found[1]} {plain(found[2])}: {pin} tied to {value}")
        body = re.sub(rf"\.{pin}\s*\([^)]*\)", f".{pin}({value})", found[3], count=1)
        return found[0][:found.start(3) - found.start()] + body + found[0][found.end(3) - found.start():]

    text = re.sub(r"^\s*(\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", rewrite, text, flags=re.MULTILINE | re.DOTALL)
    if not spoiled:
        raise SystemExit(f"no instance to spoil in {args.source}")
    print("\n".join(spoiled))
    return text


if args.what == "database":
    # A third of the logic cells on SLVT, one inverter on a don't-use cell and one
    # register clocked from the core_clk port past its tree.
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, args.source)
    block = db.getChip().getBlock()
    swapped = 0
    for number, inst in enumerate(block.getInsts()):
        name = inst.getMaster().getName()
        twin = db.findMaster(re.sub(r"_ASAP7_75t_(R|L)$", "_ASAP7_75t_SL", name))
        if number % 3 == 0 and twin and twin.getName() != name and not name.startswith(("TAP", "DECAP", "FILL")):
            inst.swapMaster(twin)
            swapped += 1
    inverter = next(i for i in block.getInsts() if i.getMaster().getName() == "INVx1_ASAP7_75t_R")
    inverter.swapMaster(db.findMaster("INVxp67_ASAP7_75t_R"))
    clock = block.findBTerm("core_clk").getNet()
    flop = next(i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")
                and i.findITerm("CLK").getNet() != clock)
    pin = flop.findITerm("CLK")
    pin.disconnect()
    pin.connect(clock)
    odb.write_db(db, args.copy)
    print(f"{swapped} cells on SLVT, {inverter.getName()} on INVxp67, {flop.getName()} clocked from the port")

elif args.what == "netlist_clock":
    chain = json.loads(Path(args.chains).read_text())["chains"][0]["flops"]
    middle = plain(chain[len(chain) // 2])
    text = tie_pin(Path(args.source).read_text(), lambda cell, name: name == middle, "CLK", "1'b0")
    Path(args.copy).write_text(text)

elif args.what == "netlist_reset":
    text = tie_pin(Path(args.source).read_text(), lambda cell, name: cell.startswith("DFFASRHQN")
                   and "core_reset_sync" in name, "RESETN", "1'b1")
    Path(args.copy).write_text(text)

elif args.what == "chains":
    report = json.loads(Path(args.source).read_text())
    dropped = report["chains"][5]["flops"].pop()
    Path(args.copy).write_text(json.dumps(report, indent=1))
    print(f"chain 5 without {plain(dropped)}")

elif args.what == "floorplan":
    report = json.loads(Path(args.source).read_text())
    report["start_utilization_pct"] += 1.3
    Path(args.copy).write_text(json.dumps(report))
    print(f"start utilization {report['start_utilization_pct']:.2f}%")

elif args.what == "bench":
    Path(args.copy).mkdir(parents=True, exist_ok=True)
    shutil.copy(Path(args.source, "build.log.cmd"), args.copy)
    text = Path(args.source, "run.test=latency.log").read_text()
    text = re.sub(r"^(latency single_core mode 2:) \d+", r"\1 25", text, count=1, flags=re.MULTILINE)
    text = re.sub(r"^FIGURE latency_cycles .*\n", "", text, flags=re.MULTILINE)
    Path(args.copy, "run.test=latency.log").write_text(text)
    print("single_core in mode 2 at 25 cycles, FIGURE line removed")
