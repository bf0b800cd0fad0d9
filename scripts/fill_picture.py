#!/usr/bin/env python3
"""A picture of one window of a filled GDS, Metal2 and its fill, for the README."""

import sys

import klayout.db as db
import klayout.lay as lay

gds, picture, x0, y0, x1, y1 = sys.argv[1], sys.argv[2], *map(float, sys.argv[3:7])
shown = {"10/0", "10/22"}

view = lay.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source.split("@")[0] in shown
    layer.next()
view.zoom_box(db.DBox(x0, y0, x1, y1))
view.save_image(picture, 700, 470)
print(f"fill picture: {gds} at ({x0}, {y0}; {x1}, {y1}) written to {picture}")
