#!/usr/bin/env python3
"""Copy a GDS with one TopMetal2 strap, and its pin shapes, moved to 3 um from its neighbour, which breaks TM2.bR."""

import sys

import klayout.db

source, target = sys.argv[1:3]
layout = klayout.db.Layout()
layout.read(source)
top = layout.top_cell()
drawing = layout.find_layer(134, 0)
if drawing is None:
    sys.exit(f"{source}: no TopMetal2 drawing")
straps = sorted((shape for shape in top.shapes(drawing).each() if shape.is_path() or shape.is_box()),
                key=lambda shape: (shape.bbox().bottom, shape.bbox().left))
straps = [shape for shape in straps if shape.bbox().width() > shape.bbox().height()]
if not straps:
    sys.exit(f"{source}: no horizontal TopMetal2 strap")
first = straps[0].bbox()
above = [shape.bbox() for shape in straps if shape.bbox().bottom > first.top
         and min(shape.bbox().right, first.right) - max(shape.bbox().left, first.left) > 50.0 / layout.dbu]
if not above:
    sys.exit(f"{source}: no horizontal TopMetal2 strap runs over 50 um beside another")
second = above[0]
shift = klayout.db.Trans(0, first.top + int(round(3.0 / layout.dbu)) - second.bottom)

# The strap and every TopMetal2 shape inside it move together
moved = 0
for index in layout.layer_indexes():
    if layout.get_info(index).layer != 134:
        continue
    for shape in list(top.shapes(index).each()):
        if shape.bbox().inside(second):
            shape.transform(shift)
            moved += 1
layout.write(target)
print(f"moved a TopMetal2 strap and {moved - 1} shapes on it from y = {second.bottom * layout.dbu} to "
      f"{(first.top * layout.dbu) + 3.0} um")
