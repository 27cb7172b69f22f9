#!/usr/bin/env python3
"""Routed layout picture from the shapes that scripts/picture.tcl writes.

usage: routed_picture.py SHAPES PNG WIDTH
"""
import sys

import klayout.db as db
import klayout.lay as lay

shapes_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# Units by floorplan region, in the legend's order
UNITS = [
    ("lane0", "lane 0", "#6aa8e8"),
    ("lane1", "lane 1", "#7fd08a"),
    ("lane2", "lane 2", "#b99be8"),
    ("spine", "spine", "#f5b95a"),
    ("west", "AXI read", "#3fc4c4"),
    ("east", "AXI write", "#f07aa6"),
    ("north", "host tap", "#d8cf4a"),
    ("south", "config", "#a88468"),
]
MACRO_FILL = "#4a4f5a"
MACRO_EDGE = "#101216"
TRUNK = "#e0101a"
STRAP = "#ffffff"
SWATCH = "#b0b0b0"
REGION_EDGE = "#303030"
BACKGROUND = "#ffffff"
TEXT = "#202020"

layout = db.Layout()
top = layout.create_cell("routed")
layers = {}


def layer(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
    return layers[key]


# Shapes, in database units
die = None
units = None
with open(shapes_path) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if fields[:1] == ["units"] and len(fields) == 2:
            units = int(fields[1])
            layout.dbu = 1.0 / units
            continue
        if len(fields) != 6 or fields[0] not in ("die", "region", "cell", "macro", "trunk", "strap"):
            sys.exit(f"{shapes_path}:{number}: unreadable line: {line.rstrip()}")
        kind, label = fields[0], fields[1]
        box = db.Box(*(int(value) for value in fields[2:]))
        if kind == "die":
            die = box
        elif kind == "region":
            top.shapes(layer(("region",))).insert(box)
        elif kind == "cell":
            top.shapes(layer(("cell", label))).insert(box)
        elif kind == "macro":
            top.shapes(layer(("macro",))).insert(box)
        elif kind == "trunk" and label == "cell":
            top.shapes(layer(("trunk cell",))).insert(box)
        elif kind == "trunk":
            top.shapes(layer(("trunk",))).insert(box)
        else:
            # Straps are drawn as centre lines, because at their own width
            # the M8 and M9 mesh hides half of the core.
            centre = box.center()
            if box.width() > box.height():
                line = db.Box(box.left, centre.y, box.right, centre.y)
            else:
                line = db.Box(centre.x, box.bottom, centre.x, box.top)
            top.shapes(layer(("strap",))).insert(line)

known = {name for name, _, _ in UNITS}
for key in layers:
    if key[0] == "cell" and key[1] not in known:
        sys.exit(f"{shapes_path}: region {key[1]} has no colour")
for needed in (("region",), ("macro",), ("trunk",), ("trunk cell",), ("strap",)):
    if needed not in layers:
        sys.exit(f"{shapes_path}: no {needed[0]} shapes")
if die is None or units is None:
    sys.exit(f"{shapes_path}: no die or units line")
top.shapes(layer(("die",))).insert(die)

# Legend below the die: the units in one row, the rest in a second
micron = int(round(1.0 / layout.dbu))
text_height = 4 * micron
generator = db.TextGenerator.default_generator()
glyph_height = generator.text("X", layout.dbu).bbox().height()
rows = [
    [(("cell", name), label) for name, label, _ in UNITS],
    [(("macro",), "SRAM macro"), (("trunk cell",), "clock trunk"), (("strap",), "M8/M9 strap"),
     (("region",), "floorplan region")],
]
for number, row in enumerate(rows):
    left, bottom = die.left, die.bottom - (8 + 7 * number) * micron
    for key, label in row:
        swatch = db.Box(left, bottom, left + 2 * text_height, bottom + text_height)
        if key == ("strap",):
            top.shapes(layer(("swatch",))).insert(swatch)
            for offset in (1, 2, 3):
                x = left + offset * text_height // 2
                top.shapes(layer(key)).insert(db.Box(x, bottom, x, bottom + text_height))
        else:
            top.shapes(layer(key)).insert(swatch)
        text = generator.text(label, layout.dbu, text_height / glyph_height)
        text.move(swatch.right + micron - text.bbox().left, bottom - text.bbox().bottom)
        top.shapes(layer(("text",))).insert(text)
        left = text.bbox().right + 4 * micron

view = lay.LayoutView()
view.set_config("background-color", BACKGROUND)
view.set_config("grid-visible", "false")
view.set_config("bitmap-oversampling", "3")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("routed").cell_index(), index)


def show(key, fill, frame=None, pattern=0, line=0, style=0):
    props = lay.LayerProperties()
    props.source_layer = layout.get_info(layers[key]).layer
    props.source_datatype = 0
    props.fill_color = int(fill[1:], 16)
    props.frame_color = int((frame or fill)[1:], 16)
    props.dither_pattern = pattern
    props.width = line
    props.line_style = style
    view.insert_layer(view.end_layers(), props)


# Drawing order, bottom first
for name, _, colour in UNITS:
    if ("cell", name) in layers:
        show(("cell", name), colour)
show(("swatch",), SWATCH)
show(("strap",), STRAP, line=2)
show(("region",), REGION_EDGE, pattern=1, line=2)
show(("macro",), MACRO_FILL, MACRO_EDGE, line=2)
show(("trunk",), TRUNK, line=6)
show(("trunk cell",), TRUNK, line=2)
show(("die",), TEXT, pattern=1, line=1)
show(("text",), TEXT)

view.max_hier()
frame = top.bbox().enlarged(2 * micron, 2 * micron)
height = int(round(width * frame.height() / frame.width()))
view.save_image_with_options(png_path, width, height, 0, 0, 0, frame.to_dtype(layout.dbu), False)
