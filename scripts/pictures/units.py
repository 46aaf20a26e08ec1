"""Routed tile from its DEF, cells coloured by unit, supply stripes over them."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Unit colours, in legend order
UNITS = [
    ("PE g_row[0].g_col[0]", re.compile(r"g_row\\?\[0\\?\]\.g_col\\?\[0\\?\]\.u_pe\."), "#e6194b"),
    ("PE g_row[0].g_col[1]", re.compile(r"g_row\\?\[0\\?\]\.g_col\\?\[1\\?\]\.u_pe\."), "#3cb44b"),
    ("PE g_row[1].g_col[0]", re.compile(r"g_row\\?\[1\\?\]\.g_col\\?\[0\\?\]\.u_pe\."), "#4363d8"),
    ("PE g_row[1].g_col[1]", re.compile(r"g_row\\?\[1\\?\]\.g_col\\?\[1\\?\]\.u_pe\."), "#f58231"),
    ("NoC slice", re.compile(r"u_noc\."), "#911eb4"),
]
TILE_LOGIC = ("tile logic", "#d4c200")
INSERTED = ("buffers and clock tree", "#a0a0a0")

# Cells the router adds carry its own names and no instance path
INSERTED_NAME = re.compile(r"^(hold|rebuffer|input|output|load_slew|remap|split|wire|max_length|max_cap|fanout)\d+$|^clk(buf|load)_")
PHYSICAL_NAME = re.compile(r"^(FILLER|TAP|PHY_EDGE|DECAP|FILL)")

GRID_LAYERS = ["M5", "M6"]
GRID_COLOUR = "#202020"


def unit_of(name):
    if PHYSICAL_NAME.match(name):
        return None
    for index, (_, pattern, _) in enumerate(UNITS):
        if pattern.match(name):
            return index
    if INSERTED_NAME.match(name):
        return len(UNITS) + 1
    return len(UNITS)


def macro_sizes(lefs):
    """Width and height of every macro, in microns. The reader leaves the
    cells without shapes here, so the instances have no box of their own."""
    sizes = {}
    macro = None
    for lef in lefs:
        with open(lef) as reader:
            for line in reader:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells'")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1100, help="image width in pixels")
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.instance_property_name = "name"
    config.produce_routing = False
    config.produce_special_routing = True
    config.produce_via_geometry = False
    config.produce_pins = False
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_labels = False
    config.produce_lef_labels = False
    config.produce_fills = False
    config.produce_regions = False
    config.produce_cell_outlines = False
    config.create_other_layers = True

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    die = top.bbox()
    if die.empty():
        sys.exit(f"units: {args.def_file} has nothing placed")

    # Cells by unit
    sizes = macro_sizes(args.lef)
    names = [label for label, _, _ in UNITS] + [TILE_LOGIC[0], INSERTED[0]]
    colours = [colour for _, _, colour in UNITS] + [TILE_LOGIC[1], INSERTED[1]]
    unit_layers = [layout.layer(db.LayerInfo(1000 + index, 0)) for index in range(len(names))]
    picture = layout.create_cell("units")
    counts = [0] * len(names)
    unnamed = 0
    for instance in top.each_inst():
        name = instance.property("name")
        if name is None:
            # Vias of the routes come in as cells without a name
            unnamed += not instance.cell.name.startswith("VIA")
            continue
        unit = unit_of(str(name))
        if unit is None:
            continue
        width, height = sizes[instance.cell.name]
        picture.shapes(unit_layers[unit]).insert(db.DBox(0, 0, width, height).transformed(instance.dcplx_trans))
        counts[unit] += 1
    if unnamed:
        sys.exit(f"units: {unnamed} instances without a name in {args.def_file}")
    if not all(counts[:len(UNITS)]):
        missing = ", ".join(names[index] for index in range(len(UNITS)) if not counts[index])
        sys.exit(f"units: no cells of {missing} in {args.def_file}")

    # Supply stripes of the upper layers, copied on top of the units
    grid_layers = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name in GRID_LAYERS:
            target = layout.layer(db.LayerInfo(2000 + len(grid_layers), 0))
            picture.shapes(target).insert(top.begin_shapes_rec(index))
            grid_layers.append(target)
    if not grid_layers:
        sys.exit(f"units: no supply stripes on {', '.join(GRID_LAYERS)} in {args.def_file}")

    # Legend beside the die
    legend_layer = layout.layer(db.LayerInfo(3000, 0))
    text_layer = layout.layer(db.LayerInfo(3001, 0))
    step = die.height() // 14
    x = die.right + step // 2
    for index, name in enumerate(names + ["supply grid (M5, M6)"]):
        y = die.top - (index + 1) * step
        square = db.Box(x, y, x + step * 6 // 10, y + step * 6 // 10)
        target = unit_layers[index] if index < len(names) else grid_layers[0]
        picture.shapes(target).insert(square)
        picture.shapes(legend_layer).insert(square)
        label = name if index >= len(names) else f"{name}, {counts[index]} cells"
        picture.shapes(text_layer).insert(db.Text(label, db.Trans(x + step, y + step * 3 // 10)))
    picture.shapes(legend_layer).insert(db.Box(die.left, die.bottom, die.right, die.top))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    view.set_config("default-font-size", "1")
    slot = view.show_layout(layout, False)
    view.select_cell(picture.cell_index(), slot)
    view.clear_layers()

    def show(layer, fill, frame, pattern, transparent=False):
        node = lay.LayerProperties()
        node.source = f"{layout.get_info(layer).layer}/0@{slot + 1}"
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int(frame[1:], 16)
        node.dither_pattern = pattern
        node.transparent = transparent
        node.width = 1
        view.insert_layer(view.end_layers(), node)

    for layer, colour in zip(unit_layers, colours):
        show(layer, colour, colour, 0)
    # Stripes are hatched, so that the cells under them still show
    for layer in grid_layers:
        show(layer, GRID_COLOUR, GRID_COLOUR, 5)
    show(legend_layer, "#000000", "#000000", 1)
    show(text_layer, "#000000", "#000000", 0)

    view.max_hier()
    frame = db.DBox(picture.dbbox()).enlarged(1.0, 1.0)
    frame.right += die.width() * layout.dbu * 0.5
    height = int(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.out, args.width, height, 1, 1, 0, frame, False)
    print(f"units: {args.out}, " + ", ".join(f"{name} {count}" for name, count in zip(names, counts)))


if __name__ == "__main__":
    main()
