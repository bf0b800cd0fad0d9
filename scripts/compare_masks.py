#!/usr/bin/env python3
"""Compare a changed GDS with its base, layer by layer, and allow only the lower metal masks to differ."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    raise SystemExit("FAIL masks: the klayout module does not import, so no GDS can be read")

# A metal-only change may rewire Metal1 to Metal5 and their vias, with any datatype
CHANGEABLE = {f"Metal{level}" for level in range(1, 6)} | {f"Via{level}" for level in range(1, 5)}
SHAPE_KINDS = ("polygon", "box", "path", "text", "edge", "edge_pair")


def read_layer_names(path):
    """(layer, datatype) to the kit's name of it, such as Metal1.drawing, from a KLayout .lyp file."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise SystemExit(f"FAIL layers: {path} does not read: {error}")
    names = {}
    for entry in root.iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        match = re.match(r"\s*(\d+)/(\d+)", source or "")
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name.strip())
    if not names:
        raise SystemExit(f"FAIL layers: {path} names no layer")
    return names


def read_layout(path, role):
    if not Path(path).is_file():
        raise SystemExit(f"FAIL read {role} {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise SystemExit(f"FAIL read {role} {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"FAIL read {role} {path}: {len(tops)} top cells ({' '.join(c.name for c in tops[:5])})")
    return layout, tops[0]


def placements(layout, top):
    """How often each cell is placed in the flat top cell."""
    count = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        times = count.get(index, 0)
        if not times:
            continue
        for instance in layout.cell(index).each_inst():
            count[instance.cell_index] = count.get(instance.cell_index, 0) + times * instance.size()
    return count


def placed_boxes(layout, top, cell, box, cache={}):
    """A box of a cell, at each of its places in the top cell."""
    if cell.cell_index() == top.cell_index():
        return [box]
    key = (id(layout), cell.cell_index())
    if key not in cache:
        cache[key] = []
        walker = db.RecursiveInstanceIterator(layout, top)
        walker.targets = [cell.cell_index()]
        while not walker.at_end():
            if walker.inst_cell().cell_index() == cell.cell_index():
                cache[key].append(walker.trans() * walker.inst_trans())
            walker.next()
    return [box.transformed(place) for place in cache[key]]


def subtree_shapes(layout, cell):
    """Flat shape count of a cell and everything below it, by layer."""
    counts = {}
    for layer in layout.layer_indexes():
        total = 0
        walker = cell.begin_shapes_rec(layer)
        while not walker.at_end():
            total += 1
            walker.next()
        if total:
            info = layout.get_info(layer)
            counts[(info.layer, info.datatype)] = total
    return counts


def flat_region(layout, top, layer, window):
    if layer is None:
        return db.Region()
    walker = db.RecursiveShapeIterator(layout, top, layer, window, False)
    return db.Region(walker) & window


def layer_index(layout, key):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == key:
            return index
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="GDS of the base layout")
    parser.add_argument("changed", help="GDS of the changed layout")
    parser.add_argument("--layer-properties", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--report", type=Path, help="write the report here as well")
    arguments = parser.parse_args()

    names = read_layer_names(arguments.layer_properties)
    base, base_top = read_layout(arguments.base, "base")
    changed, changed_top = read_layout(arguments.changed, "changed")
    if base_top.name != changed_top.name:
        raise SystemExit(f"FAIL top cell: {base_top.name} in the base, {changed_top.name} in the changed layout")
    if abs(base.dbu - changed.dbu) > 1e-12:
        raise SystemExit(f"FAIL database unit: {base.dbu} um in the base, {changed.dbu} um in the changed layout")

    # Cell by cell, object by object. The stream's dates, library name and record order are not
    # part of what is read, so a rewritten but equal file shows no difference.
    sides = {"a": (base, base_top, placements(base, base_top)),
             "b": (changed, changed_top, placements(changed, changed_top))}
    shapes = {}
    instances = []
    own_differences = {}
    only_layers = []
    errors = []
    diff = db.LayoutDiff()

    def shape_event(side):
        def event(shape, property_id):
            try:
                layout, top, count = sides[side]
                cell = diff.cell_a() if side == "a" else diff.cell_b()
                info = diff.layer_info_a() if side == "a" else diff.layer_info_b()
                key = (info.layer, info.datatype)
                times = count.get(cell.cell_index(), 0)
                entry = shapes.setdefault(key, {"a": 0, "b": 0, "boxes": []})
                entry[side] += times
                entry["boxes"] += placed_boxes(layout, top, cell, shape.bbox()) if times else []
                own_differences.setdefault(cell.name, set()).add(f"{key[0]}/{key[1]}")
            except Exception as error:
                errors.append(f"{type(error).__name__}: {error}")
        return event

    def instance_event(side):
        def event(array, property_id):
            try:
                layout, top, count = sides[side]
                cell = diff.cell_a() if side == "a" else diff.cell_b()
                instances.append((side, cell.cell_index(), array.cell_index, array.bbox(layout), array.size()))
                own_differences.setdefault(cell.name, set()).add("instances")
            except Exception as error:
                errors.append(f"{type(error).__name__}: {error}")
        return event

    def layer_event(side):
        def event(info):
            only_layers.append((side, (info.layer, info.datatype)))
        return event

    for kind in SHAPE_KINDS:
        getattr(diff, f"on_{kind}_in_a_only")(shape_event("a"))
        getattr(diff, f"on_{kind}_in_b_only")(shape_event("b"))
    diff.on_instance_in_a_only(instance_event("a"))
    diff.on_instance_in_b_only(instance_event("b"))
    diff.on_layer_in_a_only(layer_event("a"))
    diff.on_layer_in_b_only(layer_event("b"))
    diff.compare(base, changed, db.LayoutDiff.Verbose)
    if errors:
        raise SystemExit(f"FAIL compare: {len(errors)} differences could not be counted, such as {errors[0]}")

    # A layer that only one side has changes by all of its shapes
    for side, key in only_layers:
        layout, top, _ = sides[side]
        walker = top.begin_shapes_rec(layer_index(layout, key))
        entry = shapes.setdefault(key, {"a": 0, "b": 0, "boxes": []})
        while not walker.at_end():
            entry[side] += 1
            walker.next()
        entry["boxes"].append(top.bbox())

    # An instance that only one side has adds or removes every shape below it, at each place
    subtrees = {}
    for side, parent, child, box, size in instances:
        layout, top, count = sides[side]
        times = count.get(parent, 0)
        if (side, child) not in subtrees:
            subtrees[(side, child)] = subtree_shapes(layout, layout.cell(child))
        boxes = placed_boxes(layout, top, layout.cell(parent), box) if times else []
        for key, total in subtrees[(side, child)].items():
            entry = shapes.setdefault(key, {"a": 0, "b": 0, "boxes": []})
            entry[side] += total * times * size
            entry["boxes"] += boxes

    # Flat XOR of each differing layer, taken only where something changed, since the two
    # layouts are equal everywhere else
    rows, unexpected = [], []
    for key in sorted(shapes):
        entry = shapes[key]
        window = db.Region(entry["boxes"])
        window.merge()
        base_region = flat_region(base, base_top, layer_index(base, key), window)
        changed_region = flat_region(changed, changed_top, layer_index(changed, key), window)
        area = (base_region ^ changed_region).area() * base.dbu * base.dbu
        if not entry["a"] and not entry["b"] and not area:
            continue
        name = names.get(key, "unnamed")
        allowed = name.split(".")[0] in CHANGEABLE
        rows.append(f"{name:<20} {f'{key[0]}/{key[1]}':>7} {entry['b']:>8} {entry['a']:>8} {area:>12.3f}  "
                    f"{'yes' if allowed else 'NO'}")
        if not allowed:
            unexpected.append(f"layer {name} {key[0]}/{key[1]}: shapes added {entry['b']}, removed {entry['a']}, "
                              f"XOR {area:.3f} um2, but only Metal1 to Metal5 and Via1 to Via4 may change")

    lines = [f"# Generated by scripts/compare_masks.py from {arguments.base} and {arguments.changed}",
             f"top cell {base_top.name}, database unit {base.dbu:g} um",
             "layers in one layout only: "
             + (" ".join(f"{key[0]}/{key[1]} ({'base' if side == 'a' else 'changed'})" for side, key in only_layers)
                or "none"),
             "cells with differences of their own: "
             + (", ".join(f"{name} ({' '.join(sorted(kinds))})" for name, kinds in sorted(own_differences.items()))
                or "none"),
             "",
             f"{'layer':<20} {'gds':>7} {'added':>8} {'removed':>8} {'xor um2':>12}  may change"]
    lines += rows or ["no layer differs"]
    lines.append("")
    lines += [f"FAIL {message}" for message in unexpected]
    if unexpected:
        lines.append(f"FAIL masks: {len(unexpected)} layers that must not change differ")
    elif rows:
        lines.append(f"PASS masks: {len(rows)} layers differ, each a metal or via layer at or below Metal5")
    else:
        lines.append("PASS masks: no layer differs")
    print("\n".join(lines))
    if arguments.report:
        arguments.report.write_text("\n".join(lines) + "\n")
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
