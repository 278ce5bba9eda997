import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

ASAP7 = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LAYER_PROPERTIES = os.path.join(ASAP7, "KLayout", "asap7.lyp")
MACRO_LEF_DIR = os.path.join(ASAP7, "lef")
DEFAULT_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "DIE"]
OVERSAMPLING = 3

# The kit's colors are pale tints meant for close-up work on a dark background. At block scale every
# metal blends into the same cream, so the layers drawn here get stronger colors. Any other layer keeps
# the kit's style. Power layers (M8, M9) are faint and transparent so that they do not hide the block.
STYLES = {
    "M1": (0x3C3C3C, 0, False),
    "M2": (0x6E5A46, 0, False),
    "M3": (0xC84646, 0, False),
    "M4": (0x4682DC, 0, False),
    "M5": (0x46AA46, 0, False),
    "M6": (0xC8BE46, 0, False),
    "M7": (0xC050C0, 0, False),
    "M8": (0x707070, 2, True),
    "M9": (0x7070A0, 2, True),
    "BOUNDARY": (0x505050, 1, True),
    "DIE": (0xFFFFFF, 1, True),
}
MACRO_FILL = 0x1E3C78
MACRO_FRAME = 0x6496E6


def fail(message):
    print(f"gds_picture: FAIL {message}")
    sys.exit(1)


# LAYER NAMES
# The kit names a layer "19 / 0 M1 drawing". A name such as M1 means its drawing purpose, and a source
# such as 19/0 is taken as it stands. DIE is the die area that the flow writes on 235/0.
def layer_key(node):
    return f"{node.source_layer}/{node.source_datatype}"


def resolve_layers(view, names):
    by_name = {"DIE": "235/0"}
    for node in nodes(view):
        words = node.name.replace("/", " ").split()
        if len(words) >= 4 and words[3].lower() == "drawing":
            by_name[words[2].upper()] = layer_key(node)
    by_key = {key: name for name, key in by_name.items()}
    keys = {}
    for name in names:
        if re.fullmatch(r"\d+/\d+", name):
            keys[name] = by_key.get(name, name)
        elif name.upper() in by_name:
            keys[by_name[name.upper()]] = name.upper()
        else:
            fail(f"layer {name} is not in {LAYER_PROPERTIES}")
    return keys


def nodes(view):
    iterator = view.begin_layers()
    while not iterator.at_end():
        yield iterator.current()
        iterator.next()


# MACRO OUTLINES
# The kit's SRAMs have no shapes in GDS, so an empty cell is given its outline from the kit's LEF of
# the same name, on a layer of its own that only this picture holds.
def lef_outline(name):
    path = os.path.join(MACRO_LEF_DIR, f"{name}.lef")
    if not os.path.isfile(path):
        return None
    text = open(path).read()
    size = re.search(rf"MACRO\s+{re.escape(name)}\b.*?\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if size is None:
        return None
    origin = re.search(rf"MACRO\s+{re.escape(name)}\b.*?\bORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)", text, re.S)
    x, y = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)
    return db.DBox(x, y, x + float(size.group(1)), y + float(size.group(2)))


def add_macro_outlines(layout, top):
    used = set(top.called_cells())
    empty = [cell for cell in layout.each_cell() if cell.cell_index() in used and cell.bbox().empty()]
    if not empty:
        return None
    layer = layout.insert_layer(db.LayerInfo("MACRO_OUTLINE"))
    for cell in empty:
        outline = lef_outline(cell.name)
        if outline is None:
            print(f"gds_picture: {cell.name} has no shapes and no LEF in {MACRO_LEF_DIR}, so it is not drawn")
            continue
        cell.shapes(layer).insert(outline)
        print(f"gds_picture: {cell.name} drawn from its LEF outline")
    return layer


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("width", type=int)
    parser.add_argument("layers", nargs="*", help="layer names (M3) or sources (30/0)")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"{args.gds} does not exist")
    if os.path.getsize(args.gds) == 0:
        fail(f"{args.gds} is empty")
    if not os.path.isfile(LAYER_PROPERTIES):
        fail(f"{LAYER_PROPERTIES} does not exist")
    if not 16 <= args.width <= 4000:
        fail(f"width {args.width} is out of range")
    if os.path.exists(args.png):
        os.remove(args.png)

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-visible", "false")
    view.set_config("drawing-workers", "1")
    try:
        view.load_layout(args.gds, True)
    except RuntimeError as error:
        fail(f"{args.gds} can't be read ({error})")
    cellview = view.active_cellview()
    layout = cellview.layout()

    # TOP CELL
    tops = [cell for cell in layout.each_cell() if cell.parent_cells() == 0]
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} cells without a parent: {' '.join(cell.name for cell in tops[:5])}")
    top = tops[0]
    box = top.dbbox()
    if box.empty() or box.width() <= 0 or box.height() <= 0:
        fail(f"{args.gds}: top cell {top.name} holds no shapes")
    cellview.cell = top

    # LAYERS
    view.load_layer_props(LAYER_PROPERTIES)
    shown = resolve_layers(view, args.layers or DEFAULT_LAYERS)
    for node in nodes(view):
        key = layer_key(node)
        node.visible = key in shown
        if node.visible and shown[key] in STYLES:
            color, dither, transparent = STYLES[shown[key]]
            node.fill_color = color
            node.frame_color = color
            node.dither_pattern = dither
            node.transparent = transparent
    missing = set(shown) - {layer_key(node) for node in nodes(view)}
    for key in sorted(missing):
        properties = lay.LayerProperties()
        properties.source = f"{key}@1"
        properties.dither_pattern = 1
        view.insert_layer(view.end_layers(), properties)

    # Layers drawn later cover earlier ones, so the macros go first, under the routing.
    macro_layer = add_macro_outlines(layout, top)
    if macro_layer is not None:
        properties = lay.LayerProperties()
        properties.source = "MACRO_OUTLINE@1"
        properties.fill_color = MACRO_FILL
        properties.frame_color = MACRO_FRAME
        properties.dither_pattern = 0
        view.insert_layer(view.begin_layers(), properties)

    # IMAGE
    view.max_hier()
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image_with_options(args.png, args.width, height, 0, OVERSAMPLING, 0, box, False)
    if not os.path.isfile(args.png) or os.path.getsize(args.png) == 0:
        fail(f"{args.png} was not written")
    print(f"gds_picture: {args.png} {args.width}x{height} px, {top.name}, {box.width():.1f} x {box.height():.1f} um, "
          f"{os.path.getsize(args.png) // 1024} KB")


main()
