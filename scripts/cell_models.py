import argparse
import os
import re
from pathlib import Path

# KIT MODELS
# The kit ships Verilog for its RVT cells only. The LVT and SLVT cells share their
# functions, so each module is repeated under the other two suffixes.
MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
FLAVORS = ["R", "L", "SL"]

# Registers and latches get 10 ps from clock to output. With every gate at zero delay,
# a register behind a clock gate or a clock buffer would otherwise see its neighbour's
# new value at the same edge.
STORAGE = re.compile(r"^(DFF|SDF|DHL|DLL)")
OUTPUT_BUF = re.compile(r"^(\s*)buf \((QN?), ", re.MULTILINE)

parser = argparse.ArgumentParser()
parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                  "platforms/asap7/verilog/stdcell"))
parser.add_argument("--out", required=True)
args = parser.parse_args()


def delayed(text):
    pieces = re.split(r"(?m)^(?=module )", text)
    for number, piece in enumerate(pieces):
        name = piece.split()[1] if piece.startswith("module ") else ""
        if STORAGE.match(name):
            pieces[number] = OUTPUT_BUF.sub(r"\1buf #(0.01) (\2, ", piece)
    return "".join(pieces)


library = []
for name in MODEL_FILES:
    text = delayed((Path(args.kit) / name).read_text())
    for flavor in FLAVORS:
        library.append(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}"))

Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text("\n".join(library))
modules = sum(part.count("\nmodule ") for part in library)
print(f"{modules} cell models from {args.kit} in {args.out}")
