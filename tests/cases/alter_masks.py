#!/usr/bin/env python3
# Runs at commit f829a84 (release 1.5); the build and CI no longer use it
"""Write the mask comparison's bad cases from a changed GDS, and a copy of the base that differs only in its dates."""

import re
import sys
from pathlib import Path

import klayout.db as db

changed, base, folder = sys.argv[1], sys.argv[2], Path(sys.argv[3])
folder.mkdir(parents=True, exist_ok=True)

layout = db.Layout()
layout.read(changed)
top = layout.top_cell()
centre = top.bbox().center()


def write(name, note):
    layout.write(str(folder / f"{name}.gds"))
    print(f"{name}.gds: {note}")


# One 2 x 2 um square on TopMetal1 and then on GatPoly, each taken out again after writing
for name, layer, datatype in (("top_metal", 126, 0), ("gate_poly", 5, 0)):
    index = layout.layer(layer, datatype)
    square = top.shapes(index).insert(db.Box(centre.x, centre.y, centre.x + 2000, centre.y + 2000))
    write(name, f"one square on {layer}/{datatype} at the centre of {top.name}")
    top.shapes(index).erase(square)

# Two squares on a layer that neither the base nor the kit's layer table has
index = layout.layer(99, 99)
top.shapes(index).insert(db.Box(0, 0, 1000, 1000))
top.shapes(index).insert(db.Box(5000, 0, 6000, 1000))
write("new_layer", "two squares on 99/99")
top.shapes(index).clear()
layout.delete_layer(index)

# A square on Activ inside one cell's own layout, which changes every place of that cell
master = layout.cell("sg13g2_inv_2")
if master is None:
    sys.exit(f"{changed}: no cell sg13g2_inv_2")
index = layout.layer(1, 0)
square = master.shapes(index).insert(db.Box(0, 0, 200, 200))
write("cell_activ", "one square on 1/0 in the cell sg13g2_inv_2")
master.shapes(index).erase(square)

# One logic cell moved a site to the east
for instance in top.each_inst():
    if re.match(r"sg13g2_(inv|buf|nand2)_\d+$", instance.cell.name):
        moved = instance.cell.name
        instance.transform(db.Trans(480, 0))
        break
else:
    sys.exit(f"{changed}: no inverter, buffer or NAND to move")
write("moved_cell", f"one {moved} moved by 0.48 um")

# The first half of the stream only
data = Path(changed).read_bytes()
(folder / "truncated.gds").write_bytes(data[:len(data) // 2])
print(f"truncated.gds: {len(data) // 2} of {len(data)} bytes")

# The base with every library and structure date set to 3 February 2001, 04:05:06
data = bytearray(Path(base).read_bytes())
stamp = b"".join(value.to_bytes(2, "big") for value in (101, 2, 3, 4, 5, 6) * 2)
position, dated = 0, 0
while position + 4 <= len(data):
    length = int.from_bytes(data[position:position + 2], "big")
    kind = int.from_bytes(data[position + 2:position + 4], "big")
    if length < 4:
        sys.exit(f"{base}: record of {length} bytes at byte {position}")
    if kind in (0x0102, 0x0502) and length == 28:
        data[position + 4:position + 28] = stamp
        dated += 1
    position += length
    if kind == 0x0400:
        break
(folder / "dated.gds").write_bytes(bytes(data))
print(f"dated.gds: the base with {dated} dates changed")
