#!/usr/bin/env python3
# ==========================================================================
# picture.py
# Small PNG of a placed or routed layout
# ==========================================================================

import re
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 800

# drawn layer, fill colour, frame colour, dither pattern
STYLE = {
    "cells":  (0xb8b8b8, 0x909090, 0),
    "taps":   (0x606060, 0x606060, 0),
    "macros": (0x4a78b0, 0x20406a, 0),
    "M5":     (0xe09040, 0xe09040, 0),
    "M6":     (0x9050c0, 0x9050c0, 0),
    "M7":     (0x30a0a0, 0x30a0a0, 0),
    "M8":     (0xc0a030, 0xc0a030, 0),
    "M9":     (0x40a040, 0x40a040, 0),
    "pins":   (0xe02020, 0xe02020, 0),
}
BLOCK_AREA = 20.0
STRAP_LENGTH = 2.0


def read(def_file, lef_files):
    options = db.LoadLayoutOptions()
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = lef_files
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_special_routing = True
    config.produce_routing = False
    config.produce_pins = True
    config.produce_via_geometry = False
    config.produce_obstructions = False
    config.produce_blockages = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def placements_of(def_file):
    """Master and lower left corner (um) of every placed component."""
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = r"-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    return [(match.group(1), int(match.group(2)) / units, int(match.group(3)) / units)
            for match in re.finditer(pattern, section, re.S)]


def summary(layout, sizes, placements):
    """One flat layout of cell and macro boxes, straps and pins."""
    result = db.Layout()
    result.dbu = layout.dbu
    top = result.create_cell("TOP")
    layers = {name: result.layer(index, 0, name) for index, name in enumerate(STYLE)}
    source = layout.top_cell()

    # A DEF location is the lower left corner of the placed outline, and
    # no orientation in use turns a cell by 90 degrees.
    for name, x, y in placements:
        if name not in sizes:
            continue
        width, height = sizes[name]
        box = db.DBox(x, y, x + width, y + height).to_itype(layout.dbu)
        if width * height >= BLOCK_AREA:
            target = "macros"
        elif name.startswith("TAPCELL"):
            target = "taps"
        else:
            target = "cells"
        top.shapes(layers[target]).insert(box)

    # Only the two highest supply layers are drawn, to keep the cells visible.
    shapes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index).name or ""
        name, _, purpose = info.partition(".")
        if name not in STYLE or purpose not in ("", "PIN"):
            continue
        for shape in source.shapes(index).each():
            box = shape.bbox()
            long_side = max(box.width(), box.height()) * layout.dbu
            shapes.append((name if long_side > STRAP_LENGTH else "pins", box))
    supply = sorted({name for name, _ in shapes if name != "pins"})[-2:]
    for name, box in shapes:
        if name == "pins" or name in supply:
            top.shapes(layers[name]).insert(box)
    return result, top


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: picture.py DEF PNG LEF...")
    def_file, png_file, lef_files = sys.argv[1], sys.argv[2], sys.argv[3:]
    layout, top = summary(read(def_file, lef_files), macro_sizes(lef_files),
                          placements_of(def_file))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.clear_layers()
    for layer in layout.layer_indexes():
        name = layout.get_info(layer).name
        fill, frame, dither = STYLE[name]
        props = lay.LayerProperties()
        props.source_layer_index = layer
        props.source_cellview = index
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = dither
        view.insert_layer(view.end_layers(), props)

    box = top.bbox().to_dtype(layout.dbu)
    height = max(1, round(WIDTH * box.height() / max(1e-9, box.width())))
    view.zoom_box(box)
    view.max_hier()
    view.save_image(png_file, WIDTH, height)


if __name__ == "__main__":
    main()
