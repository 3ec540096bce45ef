#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

VIA_PREFIX = "VIA_"
POINT_END = re.compile(r"\)\s+([A-Za-z_][\w\[\]$.]*)")
DEF_KEYWORDS = {"NEW", "MASK", "RECT", "VIRTUAL", "DO", "BY", "STEP", "SHAPE", "STYLE", "ROUTED", "FIXED", "COVER", "NOSHIELD"}


def lef_names(path, keyword):
    pattern = re.compile(rf"^\s*{keyword}\s+(\S+)")
    names = set()
    with open(path) as lef:
        for line in lef:
            match = pattern.match(line)
            if match:
                names.add(match.group(1))
    return names


# VIAS IN THE DEF
# A via that the stream does not know is dropped with no more than a warning, so every
# via named in the routing must come out as a cell with shapes.
def def_vias(path):
    defined = set()
    used = set()
    section = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("VIAS", "NETS", "SPECIALNETS"):
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section == "VIAS" and words[0] == "-":
                defined.add(words[1])
            elif section in ("NETS", "SPECIALNETS"):
                for name in POINT_END.findall(line):
                    if name not in DEF_KEYWORDS:
                        used.add(name)
    return defined, used


def def_pins(path):
    names = set()
    section = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if words[:1] == ["PINS"]:
                section = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif section and words[:1] == ["-"]:
                names.add(words[1])
    return names


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts as instances")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True, help="the platform's KLayout .lyt")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef-list", required=True, help="file with one cell or macro LEF a line")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--allow-empty", default="", help="cells that may stay without layout (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.lef_list) as listing:
        cell_lefs = [line.strip() for line in listing if line.strip()]
    lefs = [os.path.abspath(path) for path in [args.tech_lef] + cell_lefs]
    missing_files = [path for path in lefs + args.gds + [args.def_file, args.technology] if not os.path.isfile(path)]
    if missing_files:
        print("ERROR missing input files: " + " ".join(missing_files))
        return 1

    # READER OPTIONS
    # The platform's .lyt gives the layer map and the pin and label datatypes. Its LEF paths
    # count from the DEF's folder, so they are replaced by absolute ones, and LEFs lying
    # beside the DEF are not read.
    technology = db.Technology()
    technology.load(args.technology)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.via_cellname_prefix = VIA_PREFIX
    layer_map = config.layer_map.to_string()
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"ERROR no cell {args.top} in {args.def_file}")
        return 1

    # CELL LAYOUTS
    # The DEF reader draws each cell from its LEF. Those cells are emptied and filled again
    # from the kit's GDS, which keeps them as instances under the top.
    masters = set()
    for path in cell_lefs:
        masters |= lef_names(path, "MACRO")
    for cell in layout.each_cell():
        if cell.name in masters:
            cell.clear()
    for path in args.gds:
        layout.read(path)

    stream = db.Layout()
    stream.dbu = layout.dbu
    stream_top = stream.create_cell(args.top)
    stream_top.copy_tree(top)

    # CHECKS
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = []
    empty_allowed = []
    for cell in stream.each_cell():
        if cell.cell_index() == stream_top.cell_index():
            continue
        if cell.parent_cells() == 0:
            errors.append(f"orphan cell {cell.name}")
        if cell.is_empty():
            if allowed is not None and allowed.fullmatch(cell.name):
                empty_allowed.append(cell.name)
            else:
                errors.append(f"cell {cell.name} has no layout")
    print(f"cells in the stream: {stream.cells() - 1}, without layout by rule: {' '.join(sorted(empty_allowed)) or 'none'}")

    defined_vias, used_vias = def_vias(args.def_file)
    lef_vias = lef_names(args.tech_lef, "VIA")
    for name in sorted(used_vias):
        if name not in defined_vias and name not in lef_vias:
            errors.append(f"via {name} is used in the DEF but defined nowhere")
            continue
        via = stream.cell(VIA_PREFIX + name)
        if via is None or via.is_empty():
            errors.append(f"via {name} is missing from the stream")
    print(f"vias used: {len(used_vias)}, defined in the DEF: {len(defined_vias)}, in the technology LEF: {len(lef_vias)}")

    # PINS
    # Pin shapes go to the map's .PIN layers and their names to the .LABEL layers.
    pin_layers = []
    label_layers = []
    for line in layer_map.splitlines():
        match = re.match(r"\s*'?(\w+)\.(PIN|LABEL)\s*:\s*(\d+)/(\d+)", line)
        if match:
            layer = stream.find_layer(int(match.group(3)), int(match.group(4)))
            if layer is not None:
                (pin_layers if match.group(2) == "PIN" else label_layers).append(layer)
    pin_shapes = sum(stream_top.shapes(layer).size() for layer in pin_layers)
    labels = {shape.text_string for layer in label_layers for shape in stream_top.shapes(layer).each() if shape.is_text()}
    ports = def_pins(args.def_file)
    print(f"pins in the DEF: {len(ports)}, pin shapes: {pin_shapes}, labelled pins: {len(labels & ports)}")
    if ports - labels:
        errors.append(f"{len(ports - labels)} pins without a label, for example {sorted(ports - labels)[0]}")
    if pin_shapes < len(ports):
        errors.append(f"{pin_shapes} pin shapes for {len(ports)} pins")

    for error in errors:
        print(f"ERROR {error}")
    if errors:
        return 1
    # No time stamps, so that an unchanged layout streams to the same bytes.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    stream.write(args.out, save)
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
