import argparse
import os
import re
import sys
from collections import Counter

import klayout.db as db


def fail(messages):
    for message in messages:
        print(f"stream_gds: FAIL {message}")
    sys.exit(1)


ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


# DEF ROUTING COUNTS
# A plain scan of the NETS and SPECIALNETS sections, so that the GDS is held to the DEF text and not
# to what the reader made of it.
def def_routing(path):
    wires = Counter()
    vias = Counter()
    routed_signal_nets = set()
    section = None
    tokens = []

    def scan(statement, special):
        name = statement[1]
        has_wire = False
        index = 2
        while index < len(statement):
            token = statement[index]
            if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                layer = statement[index + 1]
                index += 2
                points = set()
                while index < len(statement):
                    token = statement[index]
                    if token == "+" and statement[index + 1] in ("SHAPE", "MASK", "STYLE"):
                        index += 3
                    elif token in ("NEW", "+", ";"):
                        break
                    elif token == "(":
                        close = statement.index(")", index)
                        points.add(tuple(statement[index + 1:close][:2]))
                        index = close + 1
                    elif token == "RECT":
                        wires[layer] += 1
                        has_wire = True
                        index = statement.index(")", index) + 1
                    elif token == "VIRTUAL":
                        index = statement.index(")", index) + 1
                    elif token in ("MASK", "STYLE", "TAPERRULE"):
                        index += 2
                    elif token == "DO":
                        vias[via] += int(statement[index + 1]) * int(statement[index + 3]) - 1
                        index += 7
                    elif token in ORIENTATIONS or token == "TAPER" or re.fullmatch(r"-?\d+", token):
                        index += 1
                    else:
                        via = token
                        vias[via] += 1
                        index += 1
                if len(points - {("*", "*")}) >= 2:
                    wires[layer] += 1
                    has_wire = True
            elif token in ("RECT", "POLYGON") and statement[index - 1] == "+":
                wires[statement[index + 1]] += 1
                has_wire = True
                index += 2
            elif token == "VIA" and statement[index - 1] == "+":
                via = statement[index + 1]
                index += 2
                while index < len(statement) and statement[index] not in ("+", ";"):
                    if statement[index] == "(":
                        vias[via] += 1
                    index += 1
            else:
                index += 1
        if has_wire and not special:
            routed_signal_nets.add(name.replace("\\", ""))

    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("NETS", "SPECIALNETS"):
                section = None
                continue
            if section is None:
                continue
            tokens.extend(words)
            if tokens and tokens[-1] == ";":
                if tokens[0] == "-":
                    scan(tokens, section == "SPECIALNETS")
                tokens = []
    return wires, vias, routed_signal_nets


def lef_macros(lef_paths):
    macros = set()
    blocks = set()
    for path in lef_paths:
        macro = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    macros.add(macro)
                elif macro and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(macro)
    return macros, blocks


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="fakeram.*")
parser.add_argument("--out", required=True)
args = parser.parse_args()

inputs = [args.def_file, args.lyt, args.tech_lef] + args.lef + args.gds
missing = [path for path in inputs if not os.path.isfile(path)]
if missing:
    fail(f"input: {path} is missing" for path in missing)

# READ DEF
# LEF paths are given in full, since the .lyt names its technology LEF relative to the DEF's folder.
# Every macro becomes an empty ghost cell, so that an abstract's pins never stand in for a layout.
technology = db.Technology()
technology.load(os.path.abspath(args.lyt))
options = technology.load_layout_options
lefdef = options.lefdef_config
layer_map = db.LayerMap.from_string(lefdef.layer_map.to_string())
lefdef.lef_files = [os.path.abspath(path) for path in [args.tech_lef] + args.lef]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

layout = db.Layout()
try:
    layout.read(args.def_file, options)
except RuntimeError as error:
    fail([f"read: {args.def_file}: {error}"])

if not layout.has_cell(args.design):
    fail([f"design: the DEF has no design {args.design}"])
top = layout.cell(args.design)
masters = {cell.name for cell in layout.each_cell() if cell.is_ghost_cell()}
print(f"stream_gds: {args.def_file}: {len(masters)} masters")

# MERGE GDS
# A cell that a file brings again (the standard cells inside a block's GDS) comes in renamed, and
# is folded back into the first copy when the two are equal. A via cell of the same name but other
# shape keeps its own renamed copy.
def same_layout(first, second):
    for layer in layout.layer_indexes():
        if (db.Region(first.begin_shapes_rec(layer)) ^ db.Region(second.begin_shapes_rec(layer))).count() > 0:
            return False
    return True


merge_options = db.LoadLayoutOptions()
merge_options.cell_conflict_resolution = db.LoadLayoutOptions.RenameCell
errors = []
for path in args.gds:
    before = {cell.cell_index() for cell in layout.each_cell()}
    ghosts = {cell.name for cell in layout.each_cell() if cell.is_ghost_cell()}
    try:
        layout.read(path, merge_options)
    except RuntimeError as error:
        fail([f"read: {path}: {error}"])
    filled = sorted(name for name in ghosts if not layout.cell(name).is_ghost_cell())
    print(f"stream_gds: {path}: {len(filled)} masters")
    folded = {}
    for index in sorted({cell.cell_index() for cell in layout.each_cell()} - before):
        copy = layout.cell(index)
        match = re.fullmatch(r"(.+)\$\d+", copy.name)
        if not match or not layout.has_cell(match.group(1)):
            continue
        first = layout.cell(match.group(1))
        if copy.parent_cells() == 0 or same_layout(first, copy):
            folded[index] = first.cell_index()
        elif first.name in masters:
            errors.append(f"layout: {path} has another layout of {first.name}")
        else:
            owner = filled[0] if len(filled) == 1 else os.path.basename(path).split(".")[0]
            copy.name = f"{first.name}_{owner}"
    parents = {parent for index in folded for parent in layout.cell(index).each_parent_cell()}
    for parent in parents:
        for instance in list(layout.cell(parent).each_inst()):
            if instance.cell_index in folded:
                instance.cell_index = folded[instance.cell_index]
    for index in folded:
        if layout.is_valid_cell_index(index):
            layout.prune_cell(index, -1)

for index in [cell.cell_index() for cell in layout.top_cells()]:
    if index != top.cell_index() and layout.is_valid_cell_index(index):
        layout.prune_cell(index, -1)

# CHECK CELLS
# A master missing from the LEFs is read as a dummy of no size, which misplaces its flipped copies.
allowed = re.compile(args.allow_empty)
macros, blocks = lef_macros([args.tech_lef] + args.lef)
for name in sorted(masters):
    cell = layout.cell(name)
    if name not in macros:
        errors.append(f"no_lef: cell {name} of the DEF is in no LEF")
    if cell.is_ghost_cell() or cell.is_empty():
        if allowed.fullmatch(name):
            # The kit has no GDS for the SRAMs, so they stay empty cells as in its own flow.
            cell.ghost_cell = False
            print(f"stream_gds: {name} has no GDS and stays an empty cell")
        else:
            errors.append(f"no_gds: cell {name} of the DEF has no GDS")
    elif name in blocks:
        print(f"stream_gds: block {name}: {cell.child_instances()} instances from its GDS")
        if cell.child_instances() == 0:
            errors.append(f"abstract: block {name} holds no cells, so it is an abstract and not a layout")

# CHECK WIRES AND VIAS
def_wires, def_vias, def_nets = def_routing(args.def_file)
routing_layers = {}
for layer in def_wires:
    if layer_map.is_mapped(db.LayerInfo(layer)):
        target = layer_map.mapping(layer_map.logicals(db.LayerInfo(layer))[0])
        routing_layers[layer] = layout.find_layer(target.layer, target.datatype)
gds_vias = Counter()
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if name.startswith("VIA_"):
        gds_vias[name[4:]] += instance.size()
for name, count in sorted(def_vias.items()):
    if gds_vias[name] != count:
        errors.append(f"lost_via: {name}: {count} in the DEF, {gds_vias[name]} in the GDS")
for layer, count in sorted(def_wires.items()):
    if layer not in routing_layers:
        errors.append(f"lost_wire: {layer} has no GDS layer in the layer map")
        continue
    shapes = top.shapes(routing_layers[layer]).size() if routing_layers[layer] is not None else 0
    if shapes < count:
        errors.append(f"lost_wire: {layer}: {count} wires in the DEF, {shapes} in the GDS")

gds_nets = set()
for layer in {index for index in routing_layers.values() if index is not None}:
    for property_id in {shape.prop_id for shape in top.shapes(layer).each() if shape.prop_id}:
        gds_nets.update(str(value) for value in layout.properties_hash(property_id).values())
lost_nets = sorted(def_nets - gds_nets)
if lost_nets:
    errors.append(f"lost_wire: {len(lost_nets)} routed signal nets have no wire in the GDS, first {lost_nets[0]}")
print(f"stream_gds: DEF has {sum(def_vias.values())} vias, {sum(def_wires.values())} wires, "
      f"{len(def_nets)} routed signal nets; GDS has {sum(gds_vias.values())} vias")

if errors:
    fail(errors)

# WRITE
top_cells = [cell.name for cell in layout.top_cells()]
if top_cells != [args.design]:
    fail([f"top_cell: top cells {top_cells}, not {args.design} alone"])
layout.write(args.out)
print(f"stream_gds: wrote {args.out}")
