#!/usr/bin/env python3
"""Write the bad cases of make fill-db-compare from a filled DEF and GDS, into FOLDER:

  moved_fill.def       the first Metal2 fill box of the FILLS section moved 0.005 um to the east
  odd_fill.def         the first fill line written as a polygon, which the comparison cannot read
  dropped_fill.gds     one Metal3 fill box of the top cell removed
"""

import re
import sys
from pathlib import Path

import klayout.db as db

filled_def, filled_gds, folder = sys.argv[1], sys.argv[2], Path(sys.argv[3])
folder.mkdir(parents=True, exist_ok=True)

RECT = re.compile(r"^(\s*- LAYER (\S+) RECT \( )(-?\d+) (-?\d+)( \) \( )(-?\d+) (-?\d+)( \) ;\s*)$")

lines = Path(filled_def).read_text().splitlines(keepends=True)
start = next((number for number, line in enumerate(lines) if re.match(r"^FILLS \d+ ;", line)), None)
if start is None:
    sys.exit(f"{filled_def}: no FILLS section")

moved = list(lines)
for number in range(start + 1, len(lines)):
    match = RECT.match(lines[number])
    if match and match.group(2) == "Metal2":
        head, _, x1, y1, middle, x2, y2, tail = match.groups()
        moved[number] = f"{head}{int(x1) + 5} {y1}{middle}{int(x2) + 5} {y2}{tail}"
        print(f"moved_fill.def: line {number + 1} moved by 0.005 um: {lines[number].strip()}")
        break
else:
    sys.exit(f"{filled_def}: no Metal2 fill box")
(folder / "moved_fill.def").write_text("".join(moved))

odd = list(lines)
match = RECT.match(lines[start + 1])
if not match:
    sys.exit(f"{filled_def}: the first fill line is no box")
head, layer, x1, y1, _, x2, y2, _ = match.groups()
odd[start + 1] = f"    - LAYER {layer} POLYGON ( {x1} {y1} ) ( {x2} {y1} ) ( {x2} {y2} ) ( {x1} {y2} ) ;\n"
(folder / "odd_fill.def").write_text("".join(odd))
print(f"odd_fill.def: line {start + 2} written as a polygon")

layout = db.Layout()
layout.read(filled_gds)
top = layout.top_cell()
metal3_fill = layout.find_layer(30, 22)
shape = next(iter(top.shapes(metal3_fill).each()), None) if metal3_fill is not None else None
if shape is None:
    sys.exit(f"{filled_gds}: no Metal3 fill in {top.name}")
box = shape.bbox()
top.shapes(metal3_fill).erase(shape)
layout.write(str(folder / "dropped_fill.gds"))
print(f"dropped_fill.gds: the Metal3 fill box at ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) removed")
