#!/usr/bin/env python3
"""Placed layout picture with every cell coloured by its lane, from the shapes
that scripts/lane_spread.tcl writes.

usage: lane_picture.py SHAPES PNG WIDTH [TITLE]
"""
import sys

import klayout.db as db
import klayout.lay as lay

shapes_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
title = sys.argv[4] if len(sys.argv) > 4 else ""

# Lane units, each lane's bus stages in a lighter shade, and the shared units
LABELS = [
    ("lane0", "lane 0", "#1f6fd0"),
    ("stage0", "lane 0 stages", "#9cc4f2"),
    ("lane1", "lane 1", "#1f9a3a"),
    ("stage1", "lane 1 stages", "#9fdcab"),
    ("lane2", "lane 2", "#8a3fd0"),
    ("stage2", "lane 2 stages", "#cfb0f0"),
    ("shared", "shared", "#d8d8d8"),
]
MACRO_FILL = "#4a4f5a"
TRUNK = "#e0101a"
REGION_EDGE = "#303030"
BACKGROUND = "#ffffff"
TEXT = "#202020"

layout = db.Layout()
top = layout.create_cell("placed")
layers = {}


def layer(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
    return layers[key]


die = None
units = None
with open(shapes_path) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if fields[:1] == ["units"] and len(fields) == 2:
            units = int(fields[1])
            layout.dbu = 1.0 / units
            continue
        if len(fields) != 6 or fields[0] not in ("die", "region", "cell", "macro", "trunk"):
            sys.exit(f"{shapes_path}:{number}: unreadable line: {line.rstrip()}")
        kind, label = fields[0], fields[1]
        box = db.Box(*(int(value) for value in fields[2:]))
        if kind == "die":
            die = box
        elif kind == "cell":
            top.shapes(layer(("cell", label))).insert(box)
        else:
            top.shapes(layer((kind,))).insert(box)

known = {name for name, _, _ in LABELS}
for key in layers:
    if key[0] == "cell" and key[1] not in known:
        sys.exit(f"{shapes_path}: cells labelled {key[1]} have no colour")
if die is None or units is None:
    sys.exit(f"{shapes_path}: no die or units line")
for needed in (("region",), ("macro",)):
    if needed not in layers:
        sys.exit(f"{shapes_path}: no {needed[0]} shapes")
top.shapes(layer(("die",))).insert(die)

# Legend below the die, and the title above it
micron = int(round(1.0 / layout.dbu))
text_height = 4 * micron
generator = db.TextGenerator.default_generator()
glyph_height = generator.text("X", layout.dbu).bbox().height()
entries = [(("cell", name), label) for name, label, _ in LABELS]
entries += [(("macro",), "SRAM macro"), (("trunk",), "clock gate or trunk cell")]
left, bottom = die.left, die.bottom - 8 * micron
for key, label in entries:
    if key not in layers:
        continue
    swatch = db.Box(left, bottom, left + 2 * text_height, bottom + text_height)
    top.shapes(layer(key)).insert(swatch)
    text = generator.text(label, layout.dbu, text_height / glyph_height)
    text.move(swatch.right + micron - text.bbox().left, bottom - text.bbox().bottom)
    top.shapes(layer(("text",))).insert(text)
    left = text.bbox().right + 4 * micron
if title:
    text = generator.text(title, layout.dbu, text_height / glyph_height)
    text.move(die.left - text.bbox().left, die.top + 3 * micron - text.bbox().bottom)
    top.shapes(layer(("text",))).insert(text)

view = lay.LayoutView()
view.set_config("background-color", BACKGROUND)
view.set_config("grid-visible", "false")
view.set_config("bitmap-oversampling", "3")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("placed").cell_index(), index)


def show(key, fill, frame=None, pattern=0, line=0):
    if key not in layers:
        return
    props = lay.LayerProperties()
    props.source_layer = layout.get_info(layers[key]).layer
    props.source_datatype = 0
    props.fill_color = int(fill[1:], 16)
    props.frame_color = int((frame or fill)[1:], 16)
    props.dither_pattern = pattern
    props.width = line
    view.insert_layer(view.end_layers(), props)


# Shared cells first, so that the lanes' cells stand out above them
for name, _, colour in reversed(LABELS):
    show(("cell", name), colour)
show(("region",), REGION_EDGE, pattern=1, line=2)
show(("macro",), MACRO_FILL, line=1)
show(("trunk",), TRUNK, line=2)
show(("die",), TEXT, pattern=1, line=1)
show(("text",), TEXT)

view.max_hier()
frame = top.bbox().enlarged(2 * micron, 2 * micron)
height = int(round(width * frame.height() / frame.width()))
view.save_image_with_options(png_path, width, height, 0, 0, 0, frame.to_dtype(layout.dbu), False)
