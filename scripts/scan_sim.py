import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

from netlist import Netlist, plain

CHAINS = 16
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True, help="scan_chains.json of the stitching stage")
parser.add_argument("--setup", required=True, help="the flow's set-up folder")
parser.add_argument("--cells", required=True, help="cell models written by cell_models.py")
parser.add_argument("--macros", nargs="+", required=True)
parser.add_argument("--work", required=True)
args = parser.parse_args()

work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
failures = []


def check(condition, message):
    print(("PASS  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)
    return condition


def finish():
    print(f"{len(failures)} failed")
    sys.exit(1 if failures else 0)


# NETLIST
for path in [args.netlist, args.chains, args.cells] + args.macros:
    if not Path(path).is_file():
        check(False, f"input {path} exists")
        finish()
try:
    netlist = Netlist(args.netlist, args.setup, work)
except RuntimeError as error:
    check(False, str(error))
    finish()
cells = netlist.cells


def is_scan_output(source):
    return source[0] == "cell" and SCAN_FLOP.match(cells[source[1]]["type"]) and source[2] == "QN"


# TRACE
scan_flops = {name for name, cell in cells.items() if SCAN_FLOP.match(cell["type"])}
traced = []
for k in range(CHAINS):
    source, inversions = netlist.back(netlist.port_bit("scan_out", k))
    flops = []
    broken = None
    if not is_scan_output(source):
        broken = f"scan_out[{k}] is driven from {netlist.describe(source)}"
    while broken is None:
        flop = source[1]
        if flop in flops:
            broken = f"the chain loops at {plain(flop)}"
            break
        flops.append(flop)
        inversions += 1
        source, more = netlist.back(netlist.pin(flop, "SI"))
        inversions += more
        if source == ("port", f"scan_in[{k}]"):
            break
        if not is_scan_output(source):
            broken = f"SI of {plain(flop)} comes from {netlist.describe(source)}"
    flops.reverse()
    traced.append((flops, inversions % 2, broken))

# AGAINST THE STITCHING REPORT
# Chain k runs from scan_in[k] to scan_out[k], and the report is matched by its scan_out port.
described = {entry["scan_out"]: entry for entry in json.loads(Path(args.chains).read_text())["chains"]}
covered = set()
for k, (flops, inverted, broken) in enumerate(traced):
    entry = described.get(f"scan_out[{k}]")
    if broken:
        check(False, f"chain {k}: {broken}")
        continue
    covered.update(flops)
    listed = [plain(name) for name in entry["flops"]] if entry else []
    polarity = "inverted" if inverted else "not inverted"
    check(entry is not None and entry["scan_in"] == f"scan_in[{k}]" and len(listed) == len(flops)
          and entry.get("length", len(listed)) == len(listed),
          f"chain {k}: {len(flops)} flops from scan_in[{k}] to scan_out[{k}] ({polarity}), "
          + (f"{len(listed)} from {entry['scan_in']} in the stitching report" if entry else "not in the stitching report"))
    if entry and len(listed) == len(flops):
        check(listed == [plain(name) for name in flops], f"chain {k}: flop order equals the stitching report")
    roots = {netlist.back(netlist.pin(flop, "CLK"), ("buffer", "inverter", "clock_gate"))[0] for flop in flops}
    clock = entry["clock"] if entry else "?"
    check(roots == {("port", clock)}, f"chain {k}: every flop clocked from {clock}"
          + ("" if roots == {("port", clock)} else f" (found {', '.join(sorted(netlist.describe(r) for r in roots))})"))
check(covered == scan_flops, f"chains hold {len(covered & scan_flops)} of {len(scan_flops)} scan flops")
if any(broken for _, _, broken in traced):
    finish()

# SHIFT SIMULATION
table = work / "chains.txt"
table.write_text("".join(f"{k} {len(flops)} {inverted}\n" for k, (flops, inverted, _) in enumerate(traced)))
program = work / "scan_shift.vvp"
compile_log = work / "compile.log"
with open(compile_log, "w") as log:
    built = subprocess.run(["iverilog", "-g2012", "-o", str(program), "-s", "scan_shift_tb",
                            str(Path(__file__).with_name("scan_shift_tb.sv")), args.netlist, args.cells] + args.macros,
                           stdout=log, stderr=subprocess.STDOUT)
if not check(built.returncode == 0, f"Icarus builds the shift bench ({compile_log})"):
    finish()
run = subprocess.run(["vvp", "-n", str(program), f"+chains={table}"], capture_output=True, text=True)
(work / "scan_shift.log").write_text(run.stdout + run.stderr)
results = {int(m[1]): m for m in re.finditer(r"^chain (\d+): length (\d+), inverted (\d), (\d+) bits compared, "
                                              r"(\d+) mismatches$", run.stdout, re.MULTILINE)}
for line in run.stdout.splitlines():
    if line.startswith("chain ") and "step" in line:
        print("      " + line)
for k in range(CHAINS):
    result = results.get(k)
    check(result is not None and int(result[5]) == 0 and int(result[4]) > 0,
          f"chain {k}: shift of {result[4] if result else 'no'} bits, {result[5] if result else 'no result'} mismatches"
          if result else f"chain {k}: no shift result in {work / 'scan_shift.log'}")
verdict = [line for line in run.stdout.splitlines() if line.startswith("SCAN SHIFT ")]
check(run.returncode == 0 and verdict[-1:] and verdict[-1].startswith("SCAN SHIFT PASS"),
      verdict[-1] if verdict else "the shift bench printed no verdict")
finish()
