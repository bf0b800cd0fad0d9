#!/usr/bin/env python3
"""Compare the metal fill of a filled DEF (its FILLS section) with the fill of the filled GDS
(datatype 22 of the top cell): the same boxes on each metal layer, none missing, none added.
Activ fill stands in the GDS alone, so the DEF must hold none."""

import argparse
import re
import sys
from collections import Counter

import klayout.db as db

FILL_DATATYPE = 22
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
ACTIV = 1

RECT = re.compile(r"^- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$")


class Refused(Exception):
    pass


def def_fills(path):
    """Boxes of the FILLS section by layer name, in DEF units, with the DEF's units per micron"""
    units = None
    declared = None
    boxes = {name: Counter() for name in METALS}
    inside = False
    ended = False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not inside:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;$", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"^FILLS (\d+) ;$", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line == "END FILLS":
                ended = True
                break
            match = RECT.match(line)
            if not match:
                raise Refused(f"{path} line {number}: unparsed fill line {line!r}")
            name = match.group(1)
            if name not in boxes:
                raise Refused(f"{path} line {number}: fill on {name}, which is not a metal layer of the fill")
            x1, y1, x2, y2 = (int(value) for value in match.groups()[1:])
            boxes[name][(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))] += 1
    if units is None:
        raise Refused(f"{path}: no UNITS DISTANCE MICRONS line")
    if declared is None or not ended:
        raise Refused(f"{path}: no complete FILLS section")
    found = sum(sum(counter.values()) for counter in boxes.values())
    if found != declared:
        raise Refused(f"{path}: FILLS declares {declared} shapes and holds {found}")
    return units, boxes


def gds_fills(path):
    """Boxes on the fill datatype of the top cell by layer name, in the GDS's database units"""
    layout = db.Layout()
    layout.read(path)
    if len(list(layout.top_cells())) != 1:
        raise Refused(f"{path}: {len(list(layout.top_cells()))} top cells")
    top = layout.top_cell()
    boxes = {name: Counter() for name in METALS}
    activ = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != FILL_DATATYPE:
            continue
        # Fill stands in the top cell alone: a fill shape inside a child cell is an error
        for cell_index in top.each_child_cell():
            if not layout.cell(cell_index).begin_shapes_rec(index).at_end():
                raise Refused(f"{path}: cell {layout.cell(cell_index).name} holds shapes on {info.layer}/{info.datatype}")
        if info.layer == ACTIV:
            activ = top.shapes(index).size()
            continue
        names = [name for name, number in METALS.items() if number == info.layer]
        if not names:
            raise Refused(f"{path}: fill datatype on layer {info.layer}, which is not a layer of the fill")
        for shape in top.shapes(index).each():
            if not shape.is_box():
                raise Refused(f"{path}: a fill shape on {names[0]} is not a box: {shape}")
            box = shape.box
            boxes[names[0]][(box.left, box.bottom, box.right, box.top)] += 1
    return 1.0 / layout.dbu, boxes, activ


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    args = parser.parse_args()

    try:
        def_units, in_def = def_fills(args.def_path)
        gds_units, in_gds, activ = gds_fills(args.gds)
        if abs(def_units - gds_units) > 1e-6:
            raise Refused(f"the DEF has {def_units} units per um and the GDS {gds_units}")
    except (Refused, OSError, RuntimeError) as error:
        print(f"FAIL fill-db-compare: {error}")
        return 1

    status = 0
    total = 0
    for name in METALS:
        missing = in_gds[name] - in_def[name]
        added = in_def[name] - in_gds[name]
        count = sum(in_gds[name].values())
        total += count
        line = f"{name:10} {count:8d} in the GDS, {sum(in_def[name].values()):8d} in the DEF"
        if missing or added:
            status = 1
            example = next(iter(missing or added))
            line += (f", {sum(missing.values())} only in the GDS and {sum(added.values())} only in the DEF,"
                     f" such as {tuple(value / gds_units for value in example)} um")
        print(line)
    if total == 0:
        print("FAIL fill-db-compare: the GDS holds no metal fill")
        return 1
    if status:
        print("FAIL fill-db-compare: the DEF's fill differs from the GDS's")
        return 1
    print(f"PASS fill-db-compare: {total} metal fill boxes equal in the DEF and the GDS; {activ} Activ fill boxes"
          " in the GDS alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
