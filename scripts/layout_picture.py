#!/usr/bin/env python3
"""Small picture of a layout for the README: standard cells, macros and the power grid."""

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

CELL_LIBRARY = re.compile(r"^sky130_(fd|ef)_sc_hd__")
PHYSICAL_ONLY = re.compile(r"__(fill|decap|tapvpwrvgnd|fakediode)_")
GRID_METALS = {"met4": (71, 20), "met5": (72, 20)}
# narrower metal in the top cell is signal wiring
STRAP_MIN_WIDTH = 1.0


def picture_layout(source):
    """One flat cell with a layer per kind of object."""
    top = source.top_cell()
    layout = db.Layout()
    layout.dbu = source.dbu
    cell = layout.create_cell(top.name)
    layers = {name: layout.layer(1000 + number, 0)
              for number, name in enumerate(["cells", "macros", "met4", "met5", "die"])}

    cells, macros = db.Region(), db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_"):
            continue
        if CELL_LIBRARY.match(name):
            if not PHYSICAL_ONLY.search(name):
                cells.insert(instance.bbox())
        else:
            macros.insert(instance.bbox())
    cell.shapes(layers["cells"]).insert(cells.merged())
    cell.shapes(layers["macros"]).insert(macros)

    opening = round(STRAP_MIN_WIDTH / 2 / source.dbu)
    for metal, (number, datatype) in GRID_METALS.items():
        index = source.find_layer(number, datatype)
        if index is not None:
            cell.shapes(layers[metal]).insert(db.Region(top.shapes(index)).sized(-opening).sized(opening))
    cell.shapes(layers["die"]).insert(top.bbox())
    return layout, layers


def add_layer(view, layout, index, fill, frame, pattern):
    layer = lay.LayerPropertiesNode()
    info = layout.get_info(index)
    layer.source = f"{info.layer}/{info.datatype}@1"
    layer.fill_color = fill
    layer.frame_color = frame
    layer.dither_pattern = pattern
    view.insert_layer(view.end_layers(), layer)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", type=Path)
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--width", type=int, default=1200)
    options = parser.parse_args()
    if not options.layout.is_file():
        sys.exit(f"layout_picture: missing file {options.layout}")

    source = db.Layout()
    source.read(str(options.layout))
    layout, layers = picture_layout(source)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    add_layer(view, layout, layers["cells"], 0x8fbf96, 0x8fbf96, 0)
    add_layer(view, layout, layers["macros"], 0x4a5f8c, 0x1f2d4f, 0)
    add_layer(view, layout, layers["met4"], 0xd08a2c, 0xd08a2c, 0)
    add_layer(view, layout, layers["met5"], 0xb03a48, 0xb03a48, 0)
    add_layer(view, layout, layers["die"], 0xffffff, 0x000000, 1)
    view.max_hier()
    view.zoom_fit()

    box = layout.top_cell().bbox()
    height = max(1, round(options.width * box.height() / box.width()))
    options.output.parent.mkdir(parents=True, exist_ok=True)
    view.save_image(str(options.output), options.width, height)
    print(f"layout_picture: {options.output} {options.width} x {height}")


if __name__ == "__main__":
    os.environ.setdefault("QT_QPA_PLATFORM", "offscreen")
    main()
