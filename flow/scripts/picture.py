#!/usr/bin/env python3
# ============================================================================
# picture.py  Small layout picture of the placed design
# ============================================================================
# Usage: picture.py DESIGN.def PICTURE.png LEF...

import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture, *lefs = sys.argv[1:]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_blockages = True
config.produce_special_routing = False
source = db.Layout()
source.read(definition, options)
top = source.top_cell()

# Block macros come without an outline, so their size is read from the LEF.
sizes = {}
for lef in lefs:
    for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read(), re.S | re.M):
        sizes[name] = db.Box(0, 0, round(float(width) / source.dbu), round(float(height) / source.dbu))

# One layer for each kind of cell, then the M7 reservation and the pins
kinds = [
    ("macro", re.compile(r"^fakeram"), 0x404040, 0x9a9a9a),
    ("flop", re.compile(r"^(SDF|DFF)"), 0x1f5fa8, 0x4f8fd8),
    ("buffer", re.compile(r"^(BUF|INV|HB)"), 0x2f8f3f, 0x7fcf7f),
    ("tap", re.compile(r"^TAPCELL"), 0xb0b0b0, 0xd8d8d8),
    ("logic", re.compile(r"."), 0xd0b070, 0xf3dfae),
]
picture_layout = db.Layout()
picture_layout.dbu = source.dbu
canvas = picture_layout.create_cell("sisteron_lbist")
layers = {name: picture_layout.layer(index + 1, 0) for index, (name, *_) in enumerate(kinds)}
reserve = picture_layout.layer(10, 0)
pins = picture_layout.layer(11, 0)
outline = picture_layout.layer(12, 0)

for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA"):
        continue
    kind = next(k for k, pattern, *_ in kinds if pattern.search(name))
    box = instance.bbox()
    if box.empty() and name in sizes:
        box = sizes[name].transformed(instance.trans)
    canvas.shapes(layers[kind]).insert(box)
canvas.shapes(outline).insert(top.bbox())
for info in source.layer_infos():
    index = source.layer(info)
    if info.name == "M7.BLK":
        canvas.shapes(reserve).insert(top.shapes(index))
    elif re.fullmatch(r"M[3-5]\.PIN", info.name or ""):
        for shape in top.shapes(index).each():
            canvas.shapes(pins).insert(shape.bbox().enlarged(200, 200))

view = lay.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(picture_layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
styles = [(k, fill, fill, 0) for k, _, frame, fill in kinds]
styles += [("reserve", 0xe07020, 0xe07020, 1), ("pins", 0xc01010, 0xc01010, 0), ("outline", 0x000000, 0xffffff, 1)]
numbers = [1, 2, 3, 4, 5, 10, 11, 12]
for (name, frame, fill, pattern), number in zip(styles, numbers):
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.name = name
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1200, 640)
print(f"picture: {picture}")
