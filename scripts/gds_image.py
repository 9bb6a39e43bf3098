#!/usr/bin/env python3
# ============================================================================
# gds_image.py : render a final GDS to a PNG picture
# ============================================================================

import argparse
import colorsys
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

METALS = [(19, "M1"), (20, "M2"), (30, "M3"), (40, "M4"), (50, "M5"),
          (60, "M6"), (70, "M7"), (80, "M8"), (90, "M9")]
DIE_AREA = (235, 0)
STRAP_DATATYPE = 240
OUTLINE_LAYER = (236, 0)
HIDDEN_CELLS = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# The kit's colours are pale tints. Their hues are kept at a fixed saturation, and the routing
# darkens towards M1 so that the upper layers read over the lower ones.
SATURATION = 0.8
ROUTING_VALUE = {19: 0.35, 20: 0.40, 30: 0.45, 40: 0.45, 50: 0.55, 60: 0.65, 70: 0.70, 80: 0.70, 90: 0.70}

# Shapes at least 0.1 um wide on M5 to M9 are the power grid, and they are drawn again over the
# routing. The top's mesh on M7 to M9 is dimmer than the lane grid on M5 and M6, so that the
# lanes stay readable beneath it.
STRAP_VALUE = {50: 1.0, 60: 1.0, 70: 0.8, 80: 0.65, 90: 0.65}
STRAP_MIN_WIDTH = 0.1
WHITE = 0xffffff


class ImageError(Exception):
    pass


def kit_hue(color, value):
    """Keeps the hue of a kit colour at a fixed saturation and the given brightness."""
    red, green, blue = ((color >> shift) & 0xff for shift in (16, 8, 0))
    hue = colorsys.rgb_to_hsv(red / 255, green / 255, blue / 255)[0]
    red, green, blue = colorsys.hsv_to_rgb(hue, SATURATION, value)
    return (round(red * 255) << 16) | (round(green * 255) << 8) | round(blue * 255)


def macro_sizes(lef_paths):
    """Reads the SIZE of every macro in the given LEF files."""
    sizes = {}
    for path in lef_paths:
        if not path.is_file():
            raise ImageError(f"{path} does not exist")
        text = path.read_text()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2), re.M)
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_layout(path):
    if not path.is_file():
        raise ImageError(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise ImageError(f"{path} is not a readable GDS: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ImageError(f"{path} has {len(tops)} top cells, expected one")
    top = tops[0]
    if top.bbox().empty():
        raise ImageError(f"{path}: top cell {top.name} is empty")
    return layout, top


def add_macro_outlines(layout, top, sizes):
    """Draws the LEF outline of every empty macro at its placement in the GDS."""
    outline = layout.layer(*OUTLINE_LAYER)
    empty = [cell for cell in layout.each_cell()
             if cell.bbox().empty() and cell.cell_index() != top.cell_index()]
    for cell in empty:
        if cell.name not in sizes:
            raise ImageError(f"cell {cell.name} is empty in the GDS and no LEF gives its size")
    placed = {}
    instances = top.begin_instances_rec()
    instances.targets = [cell.cell_index() for cell in empty]
    for instance in instances:
        cell = instance.inst_cell()
        width, height = sizes[cell.name]
        box = db.DBox(0, 0, width, height).transformed(instance.dtrans() * instance.inst_dtrans())
        top.shapes(outline).insert(box)
        placed[cell.name] = placed.get(cell.name, 0) + 1
    return placed


def copy_straps(layout):
    """Copies the wide shapes of the upper metals to a layer of their own."""
    straps = {}
    for number in STRAP_VALUE:
        source = layout.find_layer(number, 0)
        if source is None:
            continue
        target = layout.layer(number, STRAP_DATATYPE)
        for cell in layout.each_cell():
            for shape in cell.shapes(source).each():
                box = shape.dbbox()
                if min(box.width(), box.height()) >= STRAP_MIN_WIDTH:
                    cell.shapes(target).insert(shape)
        straps[number] = target
    return straps


def outline_node(layer, width):
    node = lay.LayerPropertiesNode()
    node.source = f"{layer[0]}/{layer[1]}@1"
    node.frame_color = WHITE
    node.fill_color = WHITE
    node.dither_pattern = 1
    node.width = width
    return node


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", type=Path)
    parser.add_argument("png", type=Path)
    parser.add_argument("width", type=int)
    parser.add_argument("--layer-properties", type=Path, required=True)
    parser.add_argument("--macro-lef", type=Path, action="append", default=[])
    arguments = parser.parse_args()

    try:
        if arguments.width < 100:
            raise ImageError(f"width {arguments.width} is below 100 pixels")
        if not arguments.layer_properties.is_file():
            raise ImageError(f"{arguments.layer_properties} does not exist")
        sizes = macro_sizes(arguments.macro_lef)
        layout, top = read_layout(arguments.gds)
        placed = add_macro_outlines(layout, top, sizes)
        straps = copy_straps(layout)
    except ImageError as error:
        print(f"gds_image: {error}", file=sys.stderr)
        return 1

    # View without grid, texts or cell frames
    view = lay.LayoutView()
    view.set_config("drawing-workers", "2")
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    cellview = view.show_layout(layout, True)
    view.load_layer_props(str(arguments.layer_properties))

    # Kit layer list with only the metals shown
    metal_colors = {}
    for node in view.each_layer():
        number = node.source_layer
        node.visible = node.source_datatype == 0 and number in ROUTING_VALUE
        if node.visible:
            metal_colors[number] = node.fill_color
            node.fill_color = kit_hue(node.fill_color, ROUTING_VALUE[number])
            node.frame_color = node.fill_color

    # Straps, macro outlines and die outlines
    for number, name in METALS:
        if number in straps and number in metal_colors:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/{STRAP_DATATYPE}@1"
            node.name = f"{name} straps"
            node.fill_color = kit_hue(metal_colors[number], STRAP_VALUE[number])
            node.frame_color = node.fill_color
            node.dither_pattern = 1
            view.insert_layer(view.end_layers(), node)
    view.insert_layer(view.end_layers(), outline_node(OUTLINE_LAYER, 2))
    view.insert_layer(view.end_layers(), outline_node(DIE_AREA, 2))

    # Filler and tap cells left out
    for cell in layout.each_cell():
        if HIDDEN_CELLS.match(cell.name):
            view.hide_cell(cell.cell_index(), cellview)

    view.max_hier()
    arguments.png.unlink(missing_ok=True)
    box = top.dbbox()
    height = round(arguments.width * box.height() / box.width())
    margin = 2 * box.width() / arguments.width
    view.save_image_with_options(str(arguments.png), arguments.width, height, 0, 1, 0,
                                 box.enlarged(margin, margin), False)
    if not arguments.png.is_file():
        print(f"gds_image: {arguments.png} was not written", file=sys.stderr)
        return 1

    drawn = []
    for number, name in METALS:
        index = layout.find_layer(number, 0)
        if index is not None and not top.bbox_per_layer(index).empty():
            drawn.append(name)
    print(f"{arguments.png}: {top.name} {box.width():.2f} x {box.height():.2f} um, "
          f"{arguments.width} x {height} pixels, layers {', '.join(drawn)}")
    for name, count in sorted(placed.items()):
        print(f"{name}: empty in the GDS, {count} outlines drawn from its LEF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
