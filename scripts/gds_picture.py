"""Render a GDS as a PNG for a reader: the SRAM macros, the keep-out, the supply straps and the signal routing by
layer, with a legend below the die. Standard cells show only as a faint area.

Run with: klayout -zz -rd gds=LAYOUT.gds -rd lyp=LAYERS.lyp -rd png=PICTURE.png -r scripts/gds_picture.py
"""
import os
import re

import pya

gds = gds  # noqa: F821 (set by -rd)
lyp = lyp  # noqa: F821
png = png  # noqa: F821

WIDTH_PIXELS = 1600
OVERSAMPLING = 3
SUPPLY_NETS = {"VDD", "VSS"}
LOWEST_STRAP_LAYER = 5
DIE_LAYER = (235, 0)
TEXT_SIZE = 4.5
ROW_PITCH_UM = 6.0

# Drawing order, lowest first: legend label, fill colour, frame colour, dither pattern (0 solid, 1 hollow) and
# frame width. The signal layers are pale because they cover most of the die at this scale; the macro edges,
# straps and keep-out go on top in dark colours.
STYLES = {
    "cells": ("standard cells", 0xF2F2F2, 0xF2F2F2, 0, 1),
    "macros": ("SRAM macros", 0xCCCCCC, 0x303030, 0, 2),
    "M2-M3": ("M2, M3 signal", 0xD5DCE6, 0xD5DCE6, 0, 1),
    "M4": ("M4 signal", 0x9ED59E, 0x9ED59E, 0, 1),
    "M5": ("M5 signal", 0x9DBCEB, 0x9DBCEB, 0, 1),
    "M6": ("M6 signal", 0xF2A7A7, 0xF2A7A7, 0, 1),
    "M7": ("M7 signal", 0xCDA8E8, 0xCDA8E8, 0, 1),
    "straps": ("VDD, VSS straps", 0xC8842E, 0xC8842E, 0, 1),
    "macro edges": ("", 0xFFFFFF, 0x303030, 1, 2),
    "keepout": ("keep-out, no cells", 0xFFFFFF, 0x000000, 1, 3),
    "die": ("die outline", 0xFFFFFF, 0x606060, 1, 1),
    "text": ("", 0x000000, 0x000000, 0, 1),
}
SIGNAL_STYLES = {"M2": "M2-M3", "M3": "M2-M3", "M4": "M4", "M5": "M5", "M6": "M6", "M7": "M7"}


def metal_layers(path):
    """GDS layer and datatype of each metal's drawing, from the names in the layer properties."""
    layers = {}
    with open(path) as file:
        for name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(M\d)\s+drawing\s*</name>", file.read()):
            layers[name[2]] = (int(name[0]), int(name[1]))
    return layers


def lef_size(directory, name):
    path = os.path.join(directory, f"{name}.lef")
    if not os.path.exists(path):
        return None
    with open(path) as file:
        match = re.search(rf"^MACRO\s+{re.escape(name)}\s*$.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", file.read(),
                          re.MULTILINE | re.DOTALL)
    return (float(match.group(1)), float(match.group(2))) if match else None


def find_keepout(cells, macros):
    """The largest rectangle inside the cell area that holds neither cells nor macros."""
    area = cells.bbox()
    best = None
    for hole in (pya.Region(area) - cells - macros).each():
        box = hole.bbox()
        if hole.area() != box.area() or box.left <= area.left or box.right >= area.right \
                or box.bottom <= area.bottom or box.top >= area.top:
            continue
        if best is None or box.area() > best.area():
            best = box
    return best


# Source and picture layouts
source = pya.Layout()
source.read(gds)
top = source.top_cell()
unit = source.dbu
lef_directory = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(lyp))), "lef")

picture = pya.Layout()
picture.dbu = unit
canvas = picture.create_cell(top.name)
numbers = {key: 1000 + index for index, key in enumerate(STYLES)}
layers = {key: picture.layer(number, 0) for key, number in numbers.items()}

# The SRAM cells are empty in the GDS, so the macros take their outline from lef/NAME.lef beside the layer
# properties. Standard cells make one merged area.
cells = pya.Region()
macros = pya.Region()
sizes = {}
for inst in top.each_inst():
    cell = inst.cell
    if cell.name.startswith("VIA_"):
        continue
    if cell.name not in sizes:
        sizes[cell.name] = lef_size(lef_directory, cell.name)
    if sizes[cell.name] is not None:
        width, height = sizes[cell.name]
        macros.insert(pya.Box(0, 0, round(width / unit), round(height / unit)).transformed(inst.cplx_trans))
    elif not cell.is_empty():
        cells.insert(inst.bbox())
cells.merge()
canvas.shapes(layers["cells"]).insert(cells)
canvas.shapes(layers["macros"]).insert(macros)
canvas.shapes(layers["macro edges"]).insert(macros)

# Wires of the top cell by net, which the DEF reader stored as property 1. Supplies from M5 up are the straps;
# the rails and via pads below them are left out.
metals = metal_layers(lyp)
strap_layers = []
for name, (layer, datatype) in sorted(metals.items()):
    index = source.find_layer(layer, datatype)
    if index is None or name == "M1":
        continue
    for shape in top.shapes(index).each():
        net = dict(source.properties(shape.prop_id)).get(1) if shape.prop_id else None
        if net in SUPPLY_NETS:
            if int(name[1:]) < LOWEST_STRAP_LAYER:
                continue
            canvas.shapes(layers["straps"]).insert(shape.polygon)
            if name not in strap_layers:
                strap_layers.append(name)
        elif name in SIGNAL_STYLES:
            canvas.shapes(layers[SIGNAL_STYLES[name]]).insert(shape.polygon)

# Keep-out and die
keepout = find_keepout(cells, macros)
if keepout is None:
    print("gds_picture: no keep-out found")
else:
    canvas.shapes(layers["keepout"]).insert(keepout)
    print(f"gds_picture: keep-out {keepout.to_dtype(unit)}")

die_layer = source.find_layer(*DIE_LAYER)
if die_layer is not None:
    canvas.shapes(layers["die"]).insert(top.shapes(die_layer))

# Legend below the die, three columns of the entries that have shapes
die = top.bbox()
entries = [key for key in STYLES if STYLES[key][0] and not canvas.shapes(layers[key]).is_empty()]
labels = {key: STYLES[key][0] for key in entries}
if "straps" in labels:
    labels["straps"] += " " + ", ".join(strap_layers)
generator = pya.TextGenerator.default_generator()
pitch = round(ROW_PITCH_UM / unit)
swatch = round(4.0 / unit)
column_width = die.width() // 3
for position, key in enumerate(entries):
    x = die.left + position % 3 * column_width
    y = die.bottom - pitch * (1 + position // 3)
    canvas.shapes(layers[key]).insert(pya.Box(x, y, x + swatch, y + swatch))
    text = generator.text(labels[key].upper(), unit, TEXT_SIZE)
    text_y = y + (swatch - text.bbox().height()) // 2
    canvas.shapes(layers["text"]).insert(text.moved(x + round(1.5 * swatch), text_y))

# One view layer a style, in the drawing order
view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for key, (_, fill, frame, dither, width) in STYLES.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{numbers[key]}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")

# Die and legend with a small margin, the height to the aspect; oversampling smooths the text and thin wires
bounds = canvas.bbox().to_dtype(unit).enlarged(3.0, 3.0)
view.zoom_box(bounds)
view.max_hier()
view.save_image_with_options(png, WIDTH_PIXELS, round(WIDTH_PIXELS * bounds.height() / bounds.width()), 0, OVERSAMPLING,
                             0, pya.DBox(), False)
