import argparse
import collections
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--setup", required=True)
args = parser.parse_args()

kinds = dict(line.split("\t") for line in (Path(args.setup) / "cell_kinds.tsv").read_text().splitlines())
barred = set((Path(args.setup) / "dont_use.txt").read_text().split())

counts = collections.Counter()
masters = collections.Counter()
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", Path(args.netlist).read_text(), re.M):
    master = match.group(1)
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    if master not in kinds:
        raise SystemExit(f"{master} is no cell of the kit or a listed macro")
    counts[kinds[master]] += 1
    masters[master] += 1

total = sum(counts.values())
print(f"instances {total}")
for name in ("logic", "buffer", "inverter", "tie", "flop", "scan_flop", "latch", "clock_gate", "macro"):
    print(f"{name} {counts[name]}")
print(f"logic_cells {total - counts['buffer'] - counts['tie']}")
vt = collections.Counter(re.sub(r".*_ASAP7_75t_", "", master) for master in masters.elements() if "_ASAP7_" in master)
print("threshold " + " ".join(f"{key} {vt[key]}" for key in sorted(vt)))
listed = sorted(master for master in masters if master in barred)
print("barred cells " + (" ".join(listed) if listed else "none"))
print("masters " + " ".join(f"{master}:{count}" for master, count in masters.most_common(12)))
