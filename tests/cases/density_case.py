#!/usr/bin/env python3
"""Write a small GDS of known layer densities and check the density measurement against it."""

import shutil
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

# Die of 2100 x 1000 um at 1 nm, so the kit's windows are four on the regular row, four backups
# along the top, one backup on the right and one in the top right corner
DBU = 0.001
DIE = (0, 0, 2100, 1000)
WINDOWS = [(0, 0), (400, 0), (800, 0), (1200, 0), (0, 200), (400, 200), (800, 200), (1200, 200),
           (1300, 0), (1300, 200)]
WINDOW = 800

# Each layer's drawn boxes in um, flat and after placement, keyed by GDS layer and datatype
UNIT = (0, 0, 10, 10)
BLOCK = (0, 0, 300, 100)
L_SHAPE = [(0, 0), (300, 0), (300, 100), (100, 100), (100, 300), (0, 300)]
TOP_BOXES = {
    (1, 0): [(0, 0, 400, 400)],
    (1, 22): [(200, 0, 600, 400)],
    (1, 20): [(1700, 600, 2100, 1000)],
    (5, 22): [(50, 50, 150, 150)],
    (8, 0): [(0, 300, 800, 1000)],
    (10, 0): [(0, 0, 800, 500)],
    (10, 22): [(700, 400, 900, 600)],
    (10, 24): [(100, 100, 200, 200)],
    (50, 0): [(x, 0, x + 100, 1000) for x in range(0, 2100, 400)],
    (67, 0): [(x, 0, min(x + 300, 2100), 1000) for x in range(0, 2100, 400)],
    (126, 0): [(0, 0, 525, 1000)],
    (189, 4): [DIE],
}

# The rules each layer breaks with the kit's limits (Activ 35 % and 25 % per window, GatPoly 15 %,
# Metal1 to Metal5 35 to 60 % and 25 to 75 % per window, TopMetal 25 %). Metal4 is exactly 25 % and
# Metal5 exactly 75 % in every window, which breaks the window limits, and TopMetal1 is exactly
# 25 % over the die, which does not break TM1.c.
BREAKS = {
    "Activ": "AFil.g AFil.g2:9",
    "GatPoly": "GFil.g",
    "Metal1": "M1.j M1Fil.h:6 M1Fil.k:1",
    "Metal2": "M2.j M2Fil.h:7",
    "Metal3": "M3.j M3Fil.h:10",
    "Metal4": "M4.j M4Fil.h:10",
    "Metal5": "M5.k M5Fil.k:10",
    "TopMetal1": "-",
    "TopMetal2": "TM2.c",
}
LAYERS = {
    "Activ": ([(1, 0), (1, 20), (1, 22)], None),
    "GatPoly": ([(5, 0), (5, 22)], None),
    "Metal1": ([(8, 0), (8, 22)], (8, 24)),
    "Metal2": ([(10, 0), (10, 22)], (10, 24)),
    "Metal3": ([(30, 0), (30, 22)], (30, 24)),
    "Metal4": ([(50, 0), (50, 22)], (50, 24)),
    "Metal5": ([(67, 0), (67, 22)], (67, 24)),
    "TopMetal1": ([(126, 0), (126, 22)], (126, 24)),
    "TopMetal2": ([(134, 0), (134, 22)], (134, 24)),
}


def flat_boxes():
    """Every box of the case in um after placement, by layer, worked out without KLayout."""
    boxes = {key: list(value) for key, value in TOP_BOXES.items()}
    boxes.setdefault((5, 0), []).extend([(0, 0, 300, 100), (0, 100, 100, 300)])
    boxes.setdefault((8, 0), []).extend((1000 + 20 * i, 100 + 20 * j, 1010 + 20 * i, 110 + 20 * j)
                                        for i in range(20) for j in range(20))
    # The block turned by 90 degrees at (1500, 300) and mirrored about x at (100, 900)
    boxes.setdefault((30, 0), []).extend([(1400, 300, 1500, 600), (100, 800, 400, 900)])
    return boxes


def union_area(boxes, holes, clip):
    """Area in nm2 of the union of boxes less the union of holes, inside the clip box."""
    def clipped(items):
        result = []
        for x0, y0, x1, y1 in items:
            x0, y0, x1, y1 = max(x0, clip[0]), max(y0, clip[1]), min(x1, clip[2]), min(y1, clip[3])
            if x0 < x1 and y0 < y1:
                result.append((x0, y0, x1, y1))
        return result
    def merged(intervals):
        result = []
        for low, high in sorted(intervals):
            if result and low <= result[-1][1]:
                result[-1][1] = max(result[-1][1], high)
            else:
                result.append([low, high])
        return result

    boxes, holes = clipped(boxes), clipped(holes)
    xs = sorted({x for box in boxes + holes for x in (box[0], box[2])})
    area = 0
    for x0, x1 in zip(xs, xs[1:]):
        solid = merged([(box[1], box[3]) for box in boxes if box[0] <= x0 and x1 <= box[2]])
        cut = merged([(box[1], box[3]) for box in holes if box[0] <= x0 and x1 <= box[2]])
        length = sum(high - low for low, high in solid)
        length -= sum(max(0, min(high, cut_high) - max(low, cut_low)) for low, high in solid for cut_low, cut_high in cut)
        area += (x1 - x0) * length
    return int(round(area / DBU / DBU))


def expected():
    boxes = flat_boxes()
    die_area = union_area([DIE], [], DIE)
    table, windows = {}, []
    for layer, (joined, slit) in LAYERS.items():
        drawn = [box for pair in joined for box in boxes.get(pair, [])]
        holes = boxes.get(slit, []) if slit else []
        total = union_area(drawn, holes, DIE)
        table[layer] = (str(total), f"{total / die_area:.6f}", BREAKS[layer])
        for x, y in WINDOWS:
            clip = (x, y, x + WINDOW, y + WINDOW)
            inside = union_area(drawn, holes, clip)
            windows.append((layer, f"({x:.3f},{y:.3f};{x + WINDOW:.3f},{y + WINDOW:.3f})",
                            f"{inside / union_area([clip], [], clip):.6f}"))
    return table, windows


def write(folder, kit):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "outline").write_text(" ".join(str(value) for value in DIE) + "\n")
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("density_case")
    unit = layout.create_cell("unit")
    block = layout.create_cell("block")
    unit.shapes(layout.layer(8, 0)).insert(db.DBox(*UNIT))
    block.shapes(layout.layer(30, 0)).insert(db.DBox(*BLOCK))
    for (layer, datatype), items in TOP_BOXES.items():
        for box in items:
            top.shapes(layout.layer(layer, datatype)).insert(db.DBox(*box))
    top.shapes(layout.layer(5, 0)).insert(db.DPolygon([db.DPoint(x, y) for x, y in L_SHAPE]))
    top.insert(db.DCellInstArray(unit.cell_index(), db.DTrans(db.DVector(1000, 100)), db.DVector(20, 0), db.DVector(0, 20), 20, 20))
    top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(db.DTrans.R90, db.DVector(1500, 300))))
    top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(db.DTrans.M0, db.DVector(100, 900))))
    layout.write(str(folder / "case.gds"))

    # The same case without the Activ mask box
    mask = layout.layer(1, 20)
    top.shapes(mask).clear()
    layout.write(str(folder / "shape_removed.gds"))

    # Run-time copies of the kit's deck with a derived layer that the layer table lacks, and of
    # its layer table without Activ's filler
    decks = folder / "kit/tech/drc/rule_decks"
    models = folder / "kit/python/sg13g2_pycell_lib"
    decks.mkdir(parents=True)
    models.mkdir(parents=True)
    deck = (kit / "tech/drc/rule_decks/density.drc").read_text()
    (decks / "density.drc").write_text(deck + "metal6_drw = get_polygons(99, 0)\nmetal6 = metal6_drw.join(metal5_filler)\n")
    shutil.copy(kit / "tech/drc/rule_decks/sg13g2_tech_default.json", decks)
    shutil.copy(kit / "python/sg13g2_pycell_lib/sg13g2_tech_mod.json", models)
    tree = ElementTree.parse(kit / "tech/sg13g2.lyp")
    for parent in tree.getroot().iter():
        for entry in [child for child in parent if child.tag == "properties" and child.findtext("source") == "1/22"]:
            parent.remove(entry)
    tree.write(folder / "no_filler.lyp")

    table, windows = expected()
    header = "# Generated by tests/cases/density_case.py"
    (folder / "expected.tsv").write_text("\n".join([header, "layer\tarea_dbu2\tdensity\tbreaks"]
                                                   + ["\t".join((layer,) + row) for layer, row in table.items()]) + "\n")
    (folder / "expected_windows.tsv").write_text("\n".join([header, "layer\twindow\tdensity"]
                                                           + ["\t".join(row) for row in windows]) + "\n")
    print(f"{folder}/case.gds: die {DIE[2]} x {DIE[3]} um, {len(WINDOWS)} windows; shape_removed.gds: no 1/20 box; "
          f"kit/: the deck with metal6 added; no_filler.lyp: the layer table without 1/22")


def read_rows(path):
    lines = [line.rstrip("\n").split("\t") for line in Path(path).read_text().splitlines() if not line.startswith("#")]
    return [dict(zip(lines[0], row)) for row in lines[1:]]


def check(folder, table_path, windows_path):
    """Compare a measured table and window list with the expected figures, field by field."""
    problems = []
    measured = {row["layer"]: row for row in read_rows(table_path)}
    measured_windows = {(row["layer"], row["window"]): row["density"] for row in read_rows(windows_path)}
    expected_windows = {(row["layer"], row["window"]): row["density"] for row in read_rows(folder / "expected_windows.tsv")}
    for row in read_rows(folder / "expected.tsv"):
        layer = row["layer"]
        if layer not in measured:
            problems.append(f"{layer}: not measured")
            continue
        for field in ("area_dbu2", "density", "breaks"):
            if measured[layer][field] != row[field]:
                problems.append(f"{layer} {field}: {measured[layer][field]} where {row[field]} is expected")
        densities = {window: value for (name, window), value in expected_windows.items() if name == layer}
        for field, pick in (("window_min", min), ("window_max", max)):
            best = pick(densities.values(), key=float)
            box = measured[layer][f"{field}_box"]
            if measured[layer][field] != best or densities.get(box) != best:
                problems.append(f"{layer} {field}: {measured[layer][field]} at {box} where {best} is expected")
    for key in sorted(set(expected_windows) | set(measured_windows)):
        if expected_windows.get(key) != measured_windows.get(key):
            problems.append(f"{key[0]} window {key[1]}: {measured_windows.get(key, 'none')} where "
                            f"{expected_windows.get(key, 'none')} is expected")
    for problem in problems:
        print(f"FAIL density case {problem}")
    if problems:
        return 1
    print(f"PASS density case: {len(measured)} layers and {len(measured_windows)} windows as expected")
    return 0


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "write":
        write(Path(sys.argv[2]), Path(sys.argv[3]))
    elif len(sys.argv) == 5 and sys.argv[1] == "check":
        sys.exit(check(Path(sys.argv[2]), sys.argv[3], sys.argv[4]))
    else:
        sys.exit("usage: density_case.py write FOLDER KIT_KLAYOUT | check FOLDER TABLE WINDOWS")
