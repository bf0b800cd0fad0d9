#!/usr/bin/env python3
"""Write the fill comparison's bad cases from a filled GDS, and a rewritten copy that must still pass."""

import re
import sys
from pathlib import Path

import klayout.db as db

filled, folder = sys.argv[1], Path(sys.argv[2])
outline_left, outline_bottom, outline_right, outline_top = (float(value) for value in sys.argv[3:7])
folder.mkdir(parents=True, exist_ok=True)

layout = db.Layout()
layout.read(filled)
top = layout.top_cell()


def write(name, note):
    layout.write(str(folder / f"{name}.gds"))
    print(f"{name}.gds: {note}")


write("copy", "the filled layout read and written again")

# One Metal2 shape of the top cell moved 5 nm to the east, then moved back
metal2 = layout.find_layer(10, 0)
shape = next((item for item in top.shapes(metal2).each() if item.is_box()), None) if metal2 is not None else None
if shape is None:
    sys.exit(f"{filled}: no Metal2 box in {top.name}")
box = shape.bbox()
shape.transform(db.Trans(5, 0))
write("moved_shape", f"the Metal2 box at ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) moved by 0.005 um")
shape.transform(db.Trans(-5, 0))

# A Metal1 no-fill marker over the middle of the die
centre_x = int(round((outline_left + outline_right) / 2 / layout.dbu))
centre_y = int(round((outline_bottom + outline_top) / 2 / layout.dbu))
marker = top.shapes(layout.layer(8, 23)).insert(db.Box(centre_x, centre_y, centre_x + 10000, centre_y + 10000))
write("no_fill_marker", "one 10 x 10 um box on 8/23")
top.shapes(layout.layer(8, 23)).erase(marker)

# A Metal1 fill square 0.2 um inside the outline's left edge
left = int(round(outline_left / layout.dbu))
square = top.shapes(layout.layer(8, 22)).insert(db.Box(left + 200, centre_y, left + 1200, centre_y + 1000))
write("edge_fill", "one 1 x 1 um square on 8/22 at 0.2 um from the left edge")
top.shapes(layout.layer(8, 22)).erase(square)

# A Metal3 fill square in the middle of the first macro's outline
macro = next((instance for instance in top.each_inst() if instance.cell.name.startswith("RM_IHPSG13_")), None)
if macro is None:
    sys.exit(f"{filled}: no macro in {top.name}")
middle = macro.bbox().center()
square = top.shapes(layout.layer(30, 22)).insert(db.Box(middle.x, middle.y, middle.x + 1000, middle.y + 1000))
write("macro_fill", f"one 1 x 1 um square on 30/22 inside {macro.cell.name}")
top.shapes(layout.layer(30, 22)).erase(square)

# One logic cell moved a site to the east
for instance in top.each_inst():
    if re.match(r"sg13g2_(inv|buf|nand2)_\d+$", instance.cell.name):
        moved = instance.cell.name
        instance.transform(db.Trans(480, 0))
        break
else:
    sys.exit(f"{filled}: no inverter, buffer or NAND to move")
write("moved_instance", f"one {moved} moved by 0.48 um")

# The first half of the stream only
data = Path(filled).read_bytes()
(folder / "truncated.gds").write_bytes(data[:len(data) // 2])
print(f"truncated.gds: {len(data) // 2} of {len(data)} bytes")
