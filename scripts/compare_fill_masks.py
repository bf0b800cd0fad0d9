#!/usr/bin/env python3
"""Compare a filled GDS with its unfilled original: every drawn shape unchanged, fill only on the filler datatype of the top cell."""

import argparse
import math
import re
import sys
import time
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    raise SystemExit("FAIL fill masks: the klayout module does not import, so no GDS can be read")

sys.path.insert(0, str(Path(__file__).resolve().parent))
from compare_masks import SHAPE_KINDS, read_layer_names, read_layout

# Layers that may take fill on datatype 22, with the least distance in um that the fill must keep
# inside the outline. Front-end fill must only stay inside it.
FILLER = 22
FILL_LAYERS = {1: 0.0, 5: 0.0, 8: 0.42, 10: 0.42, 30: 0.42, 50: 0.42, 67: 0.42, 126: 3.0, 134: 3.0}
MACRO_PREFIX = "RM_IHPSG13_"
MACRO_BOUNDARY = (189, 4)


def edge_distance(first, second):
    """Least distance between two edges of a pair. EdgePair.distance is 0 for a pair of corner points."""
    def to_segment(point, edge):
        dx, dy = edge.p2.x - edge.p1.x, edge.p2.y - edge.p1.y
        length = dx * dx + dy * dy
        share = 0.0 if not length else max(0.0, min(1.0, ((point.x - edge.p1.x) * dx + (point.y - edge.p1.y) * dy) / length))
        return math.hypot(point.x - edge.p1.x - share * dx, point.y - edge.p1.y - share * dy)
    return min(to_segment(first.p1, second), to_segment(first.p2, second),
               to_segment(second.p1, first), to_segment(second.p2, first))


LEF_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}


def macro_layers(layout, cell, lef_text):
    """The layer numbers that a macro draws in its own layout or obstructs or pins in its LEF."""
    drawn = {layout.get_info(index).layer for index in layout.layer_indexes() if not cell.bbox(index).empty()}
    match = re.search(rf"^MACRO\s+{re.escape(cell.name)}\b(.*?)^END\s+{re.escape(cell.name)}\b", lef_text, re.M | re.S)
    if match is None:
        raise SystemExit(f"FAIL macro {cell.name}: no LEF given names it")
    named = {LEF_LAYERS[name] for name in re.findall(r"LAYER\s+(\S+)", match.group(1)) if name in LEF_LAYERS}
    return drawn | named


def macro_outlines(layout, top, lef_text):
    """Each placed macro's outline, from the prBoundary boundary shape of its cell, with the layers
    that it draws or obstructs."""
    boundary = layout.find_layer(*MACRO_BOUNDARY)
    outlines = []
    for instance in top.each_inst():
        cell = instance.cell
        if not cell.name.startswith(MACRO_PREFIX):
            continue
        box = cell.bbox(boundary) if boundary is not None else db.Box()
        if box.empty():
            raise SystemExit(f"FAIL macro {cell.name}: its cell has no outline on {MACRO_BOUNDARY[0]}/{MACRO_BOUNDARY[1]}")
        layers = macro_layers(layout, cell, lef_text)
        for place in instance.cell_inst.each_cplx_trans():
            outlines.append((cell.name, box.transformed(place), layers))
    return outlines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("original", help="GDS before fill")
    parser.add_argument("filled", help="GDS after fill")
    parser.add_argument("--layer-properties", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--outline", required=True, nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="the die box in um")
    parser.add_argument("--lef", action="append", required=True, help="a LEF file of the macros, once for each")
    parser.add_argument("--search", type=float, default=20.0, help="how far from a macro the least distance is sought, in um")
    parser.add_argument("--report", type=Path, help="write the report here as well")
    arguments = parser.parse_args()
    start = time.time()

    names = read_layer_names(arguments.layer_properties)
    original, original_top = read_layout(arguments.original, "original")
    filled, filled_top = read_layout(arguments.filled, "filled")
    if original_top.name != filled_top.name:
        raise SystemExit(f"FAIL top cell: {original_top.name} in the original, {filled_top.name} in the filled layout")
    if abs(original.dbu - filled.dbu) > 1e-12:
        raise SystemExit(f"FAIL database unit: {original.dbu} um in the original, {filled.dbu} um in the filled layout")
    dbu = original.dbu
    read_time = time.time() - start

    def name(key):
        return f"{names.get(key, 'unnamed')} {key[0]}/{key[1]}"

    def box_text(box):
        return f"({box.left * dbu:.3f},{box.bottom * dbu:.3f};{box.right * dbu:.3f},{box.top * dbu:.3f})"

    coordinates = [value / dbu for value in arguments.outline]
    if any(abs(value - round(value)) > 1e-6 for value in coordinates):
        raise SystemExit(f"FAIL outline: {' '.join(map(str, arguments.outline))} is off the {dbu} um grid")
    outline = db.Box(*[int(round(value)) for value in coordinates])
    if original_top.bbox() != outline:
        raise SystemExit(f"FAIL outline: the original's extent is {box_text(original_top.bbox())}, "
                         f"the outline {box_text(outline)}")

    # Object by object in every cell. Only a layer that the original lacks is summarized by the
    # comparison, and its shapes are counted below.
    shapes, instances, cells, only_layers, errors = {}, {}, [], [], []
    diff = db.LayoutDiff()

    def shape_event(side):
        def event(shape, property_id):
            try:
                cell = (diff.cell_a() if side == "a" else diff.cell_b()).name
                info = diff.layer_info_a() if side == "a" else diff.layer_info_b()
                entry = shapes.setdefault((cell, (info.layer, info.datatype)), {"a": 0, "b": 0})
                entry[side] += 1
            except Exception as error:
                errors.append(f"{type(error).__name__}: {error}")
        return event

    def instance_event(side):
        def event(array, property_id):
            try:
                layout = original if side == "a" else filled
                cell = (diff.cell_a() if side == "a" else diff.cell_b()).name
                entry = instances.setdefault(cell, {"a": 0, "b": 0, "cells": set()})
                entry[side] += array.size()
                entry["cells"].add(layout.cell(array.cell_index).name)
            except Exception as error:
                errors.append(f"{type(error).__name__}: {error}")
        return event

    for kind in SHAPE_KINDS:
        getattr(diff, f"on_{kind}_in_a_only")(shape_event("a"))
        getattr(diff, f"on_{kind}_in_b_only")(shape_event("b"))
    diff.on_instance_in_a_only(instance_event("a"))
    diff.on_instance_in_b_only(instance_event("b"))
    diff.on_cell_in_a_only(lambda cell: cells.append(("original", cell.name)))
    diff.on_cell_in_b_only(lambda cell: cells.append(("filled", cell.name)))
    diff.on_layer_in_a_only(lambda info: only_layers.append(("a", (info.layer, info.datatype))))
    diff.on_layer_in_b_only(lambda info: only_layers.append(("b", (info.layer, info.datatype))))
    diff_start = time.time()
    diff.compare(original, filled, db.LayoutDiff.Verbose)
    diff_time = time.time() - diff_start
    if errors:
        raise SystemExit(f"FAIL compare: {len(errors)} differences could not be counted, such as {errors[0]}")

    failures, added = [], {}
    for side, cell in cells:
        failures.append(f"cell {cell}: only in the {side} layout")
    for side, key in only_layers:
        layout = original if side == "a" else filled
        index = layout.find_layer(*key)
        counts = {cell.name: cell.shapes(index).size() for cell in layout.each_cell() if not cell.shapes(index).is_empty()}
        total = sum(counts.values())
        top_name = filled_top.name
        if side == "b" and key[1] == FILLER and key[0] in FILL_LAYERS and set(counts) <= {top_name}:
            added[key] = added.get(key, 0) + total
            continue
        where = ", ".join(f"{cell} {count}" for cell, count in sorted(counts.items())[:5])
        verb = "removed with a layer that the filled layout lacks" if side == "a" else "added on a layer that the original lacks"
        failures.append(f"layer {name(key)}: {total} shapes {verb} ({where})")
    for (cell, key), entry in sorted(shapes.items()):
        if cell == filled_top.name and key[1] == FILLER and key[0] in FILL_LAYERS and not entry["a"]:
            added[key] = added.get(key, 0) + entry["b"]
            continue
        failures.append(f"layer {name(key)} in {cell}: {entry['a']} shapes removed, {entry['b']} shapes added")
    for cell, entry in sorted(instances.items()):
        failures.append(f"instances in {cell}: {entry['a']} removed, {entry['b']} added "
                        f"({' '.join(sorted(entry['cells'])[:5])})")

    # Fill against the outline and the macros
    lef_text = "".join(Path(lef).read_text() for lef in arguments.lef)
    outlines = macro_outlines(filled, filled_top, lef_text)
    search = int(round(arguments.search / dbu))
    rows = []
    for layer in sorted(FILL_LAYERS):
        key = (layer, FILLER)
        index = filled.find_layer(*key)
        fill = db.Region(filled_top.shapes(index)) if index is not None else db.Region()
        drawn = original.find_layer(*key)
        if drawn is not None and not original_top.shapes(drawn).is_empty():
            fill -= db.Region(original_top.shapes(drawn))
        margin = FILL_LAYERS[layer]
        # A macro keeps fill out of its outline on the layers that it draws or obstructs alone
        macros = db.Region()
        for _, outline_box, layers in outlines:
            if layer in layers:
                macros.insert(outline_box)
        if fill.is_empty():
            rows.append(f"{name(key):<26} {0:>9} {0:>14.3f} {'-':>10} {'-':>7} {margin:>7.3f} {'-':>10} {0:>7}  none")
            continue
        box = fill.bbox()
        sides = {"left": box.left - outline.left, "bottom": box.bottom - outline.bottom,
                 "right": outline.right - box.right, "top": outline.top - box.top}
        side = min(sides, key=sides.get)
        edge = sides[side] * dbu
        inside = fill.overlapping(macros)
        near = fill.interacting(macros.sized(search))
        if macros.is_empty():
            macro_distance = "-"
        elif not inside.is_empty():
            macro_distance = "inside"
        elif not near.interacting(macros).is_empty():
            macro_distance = f"{0:.3f}"
        else:
            distances = [edge_distance(pair.first, pair.second) for pair in near.separation_check(macros, search).each()]
            macro_distance = f"{min(distances) * dbu:.3f}" if distances else f">{arguments.search:.3f}"
        result = []
        if edge < margin - 1e-9:
            result.append("edge")
            failures.append(f"edge {name(key)}: fill at {edge:.3f} um from the outline's {side} edge, "
                            f"where it must keep {margin:.3f} um")
        if not inside.is_empty():
            result.append("macro")
            hit = sorted({cell for cell, outline_box, _ in outlines if not (inside & db.Region(outline_box)).is_empty()})
            failures.append(f"macro {name(key)}: {inside.count()} fill shapes inside the outlines of "
                            f"{' '.join(hit[:5])}")
        rows.append(f"{name(key):<26} {fill.count():>9} {fill.area() * dbu * dbu:>14.3f} {edge:>10.3f} {side:>7} "
                    f"{margin:>7.3f} {macro_distance:>10} {inside.count():>7}  {' '.join(result) or 'pass'}")

    lines = [f"# Generated by scripts/compare_fill_masks.py from {arguments.original} and {arguments.filled}",
             f"top cell {filled_top.name}, database unit {dbu:g} um, outline {box_text(outline)}, "
             f"{len(outlines)} macros",
             "fill added: " + (", ".join(f"{name(key)} {count}" for key, count in sorted(added.items())) or "none"),
             "",
             f"{'fill layer':<26} {'shapes':>9} {'area um2':>14} {'edge um':>10} {'side':>7} {'needs':>7} "
             f"{'macro um':>10} {'inside':>7}  result"]
    lines += rows
    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    if failures:
        lines.append(f"FAIL fill masks: {len(failures)} differences beyond fill or fill out of place")
    else:
        lines.append(f"PASS fill masks: every drawn shape unchanged, {sum(added.values())} fill shapes on "
                     f"{len(added)} filler layers of {filled_top.name} and none out of place")
    lines.append(f"fill masks: read {read_time:.1f} s, compared {diff_time:.1f} s, {time.time() - start:.1f} s in all")
    print("\n".join(lines))
    if arguments.report:
        arguments.report.write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
