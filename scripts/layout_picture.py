"""Draws the boxes of scripts/layout_picture.tcl as a PNG, one colour a unit: layout_picture.py BOXES PNG [WIDTH]."""
import os
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "die": 0xffffff, "macro": 0x707070, "blockage": 0xff00ff, "pin": 0x000000,
    "ingress": 0xe41a1c, "readahead": 0xff7f00, "rspq": 0x4daf4a, "data_store": 0x377eb8,
    "release_scheduler": 0x984ea3, "tx_framer": 0xa65628, "rx_steer": 0xf781bf, "regs": 0xd4c400, "other": 0xb0b0b0,
    "eco": 0x00e5ff,
}

boxes, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("vtmp")
layers = {kind: layout.layer(number + 1, 0, kind) for number, kind in enumerate(COLOURS)}
for line in open(boxes):
    kind, *corners = line.split()
    top.shapes(layers.get(kind, layers["other"])).insert(db.Box(*map(int, corners)))

# The view reads a file, so the boxes go through a scratch GDS
with tempfile.TemporaryDirectory() as folder:
    gds = os.path.join(folder, "boxes.gds")
    layout.write(gds)
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.max_hier()
    kinds = list(COLOURS)
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        kind = kinds[properties.source_layer - 1]
        properties.fill_color = COLOURS[kind]
        properties.frame_color = 0x000000 if kind == "die" else COLOURS[kind]
        properties.dither_pattern = 5 if kind == "blockage" else (1 if kind == "die" else 0)
        view.set_layer_properties(layer, properties)
        layer.next()
    view.set_config("background-color", "#ffffff")
    view.zoom_fit()
    view.save_image(picture, width, width * 2 // 3 + 10)
