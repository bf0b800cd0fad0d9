#!/usr/bin/env python3
"""Measure a GDS's layer densities over its outline and in the kit's density windows."""

import argparse
import json
import math
import re
import sys
import time
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    raise SystemExit("FAIL density: the klayout module does not import, so no GDS can be read")

sys.path.insert(0, str(Path(__file__).resolve().parent))
from compare_masks import read_layer_names, read_layout

# Each layer as the kit's density deck derives it: its variable there, the joined sources, the
# subtracted slit, its global limits and its window limits (keys of the kit's rule values)
LAYERS = [
    ("Activ", "activ", [(1, 0), (1, 20), (1, 22)], None, ("AFil_g", "AFil_g1"), ("AFil_g2", "AFil_g3"), "act"),
    ("GatPoly", "poly", [(5, 0), (5, 22)], None, ("GFil_g", None), None, "met"),
    ("Metal1", "metal1", [(8, 0), (8, 22)], (8, 24), ("M1_j", "M1_k"), ("MFil_h", "MFil_k"), "met"),
    ("Metal2", "metal2", [(10, 0), (10, 22)], (10, 24), ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k"), "met"),
    ("Metal3", "metal3", [(30, 0), (30, 22)], (30, 24), ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k"), "met"),
    ("Metal4", "metal4", [(50, 0), (50, 22)], (50, 24), ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k"), "met"),
    ("Metal5", "metal5", [(67, 0), (67, 22)], (67, 24), ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k"), "met"),
    ("TopMetal1", "topmetal1", [(126, 0), (126, 22)], (126, 24), ("TM1_c", "TM1_d"), None, "met"),
    ("TopMetal2", "topmetal2", [(134, 0), (134, 22)], (134, 24), ("TM2_c", "TM2_d"), None, "met"),
]

# Window size keys of the deck's two window families
WINDOW_SIZE_KEYS = {"act": "AFil_g_w", "met": "MFil_h_w"}

# Chip area sources, in the deck's order of precedence
BOUNDARY_VARIABLES = [("prboundary_drw", "prBoundary"), ("edgeseal_bound", "EdgeSeal boundary")]

# The deck's tiled density keeps a window whose density lies within the range widened by 1e-10,
# so a window exactly at a window limit breaks it, while the global checks compare strictly.
WINDOW_TOLERANCE = 1e-10


def fail(message):
    raise SystemExit(f"FAIL {message}")


def rule_name(key, layer):
    """The deck's name of a rule, such as AFil.g2, M3.j or M2Fil.h."""
    if key.startswith("Mn_"):
        return f"M{layer[-1]}.{key[3:]}"
    if key.startswith("MFil_"):
        return f"M{layer[-1]}Fil.{key[5:]}"
    return key.replace("_", ".", 1)


def read_deck(path):
    """Sources, derived layers, rule keys and window steps from the kit's density deck."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"deck: {path} does not read: {error}")
    sources = {name: (int(layer), int(datatype)) for name, layer, datatype in
               re.findall(r"^\s*(\w+) = get_polygons\((\d+), (\d+)\)\s*$", text, re.M)}
    derived = {}
    for name, chain in re.findall(r"^\s*(\w+) = (\w+(?:\.(?:join|not)\(\w+\))+)\s*$", text, re.M):
        base, *steps = re.split(r"\.(?=join\(|not\()", chain)
        if base not in sources:
            continue
        joined, subtracted = [base], []
        for step in steps:
            operation, operand = re.match(r"(join|not)\((\w+)\)", step).groups()
            if operand not in sources:
                fail(f"deck: {path} derives {name} from {operand}, which is read from no layer")
            (joined if operation == "join" else subtracted).append(operand)
        derived[name] = (sorted(sources[v] for v in joined), sorted(sources[v] for v in subtracted))
    keys = set(re.findall(r"drc_rules\['(\w+)'\]", text))
    steps = {name: float(ratio) for name, ratio in re.findall(r"^\s*(\w+)_step = ([\d.]+) \* \1_size\s*$", text, re.M)}
    if not sources or not derived:
        fail(f"deck: {path} reads or derives no layer that this script can parse")
    return sources, derived, keys, steps


def read_rules(deck):
    """The deck's rule values: the kit's defaults, overridden by the technology's own file, as the deck reads them."""
    folder = Path(deck).resolve().parent
    files = [folder / "sg13g2_tech_default.json",
             (folder / "../../../python/sg13g2_pycell_lib/sg13g2_tech_mod.json").resolve()]
    rules = {}
    for path in files:
        try:
            values = json.loads(path.read_text()).get("drc_rules")
        except (OSError, ValueError) as error:
            fail(f"rules: {path} does not read: {error}")
        if not isinstance(values, dict):
            fail(f"rules: {path} has no drc_rules")
        rules.update(values)
    return rules, files


def check_table(sources, derived, keys, steps, rules, names):
    """Our layer table against the deck and the kit's layer names, so a change in the kit stops the run."""
    problems = []
    ours = {variable: (sorted(joined), sorted([slit] if slit else [])) for _, variable, joined, slit, *_ in LAYERS}
    for variable, (joined, subtracted) in sorted(derived.items()):
        if variable not in ours:
            problems.append(f"the deck derives {variable} from {' '.join(f'{l}/{d}' for l, d in joined)}, "
                            f"which the layer table lacks")
        elif ours[variable] != (joined, subtracted):
            problems.append(f"the deck derives {variable} from {joined} less {subtracted}, the layer table from "
                            f"{ours[variable][0]} less {ours[variable][1]}")
    for layer, variable, joined, slit, global_keys, window_keys, family in LAYERS:
        if variable not in derived:
            problems.append(f"the deck derives no {variable} for {layer}")
        for key in [k for k in (global_keys or ()) + (window_keys or ()) + (WINDOW_SIZE_KEYS[family],) if k]:
            if key not in keys:
                problems.append(f"the deck reads no rule value {key} for {layer}")
            elif not isinstance(rules.get(key), (int, float)):
                problems.append(f"the kit's rule values have no number {key} for {layer}")
        if family not in steps:
            problems.append(f"the deck sets no window step for {family}_size")
        for pair in joined + ([slit] if slit else []):
            if pair not in names:
                problems.append(f"the kit's layer table names no {pair[0]}/{pair[1]} for {layer}")
    for variable, label in BOUNDARY_VARIABLES:
        if variable not in sources:
            problems.append(f"the deck reads no {label} ({variable})")
    if problems:
        fail("layer table: " + "; ".join(problems))


def find_layers(layout, pairs):
    indexes = [layout.find_layer(layer, datatype) for layer, datatype in pairs]
    return [index for index in indexes if index is not None]


def chip_boundary(layout, top, sources):
    """The chip's area and box as the deck takes them: prBoundary, else the EdgeSeal boundary, else the extent."""
    for variable, label in BOUNDARY_VARIABLES:
        layers = find_layers(layout, [sources[variable]])
        if layers:
            region = db.Region(top.begin_shapes_rec(layers[0]))
            if not region.is_empty():
                return label, region.area(), region.bbox()
    return "layout extent", top.bbox().area(), top.bbox()


def window_boxes(chip, size, step):
    """The deck's density windows: its regular grid and its top, right and corner backup strips, kept inside the chip."""
    width, height = chip.width(), chip.height()
    origin_x = chip.left + ((size - step) // 2 if width >= size else 0)
    origin_y = chip.bottom + ((size - step) // 2 if height >= size else 0)
    count_x = max(1 + math.floor((width - size) / step), 1)
    count_y = max(1 + math.floor((height - size) / step), 1)
    need_top = height > size + (count_y - 1) * step
    need_right = width > size + (count_x - 1) * step
    top_y = origin_y + max(height - size, 0)
    right_x = origin_x + max(width - size, 0)
    grids = [(origin_x, origin_y, count_x, count_y)]
    if need_top:
        grids.append((origin_x, top_y, max(2, count_x), 1))
    if need_right:
        grids.append((right_x, origin_y, 1, max(2, count_y)))
    if (need_top and width > size) or (need_right and height > size):
        grids.append((right_x, top_y, 1, 2))
    border = (size - step) // 2
    boxes = []
    for x0, y0, nx, ny in grids:
        for i in range(nx):
            for j in range(ny):
                box = db.Box(x0 + i * step - border, y0 + j * step - border,
                             x0 + i * step + step + border, y0 + j * step + step + border)
                if chip.contains(box.p1) and chip.contains(box.p2) and box not in boxes:
                    boxes.append(box)
    return boxes


class Areas(db.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        self.areas[(tile.left, tile.bottom, tile.right, tile.top)] = int(round(value))


def measure_cells(layout, top, cells, step, threads):
    """Merged area of each layer in each step x step cell, one tiled pass per grid phase."""
    phases = {}
    for x, y in cells:
        phases.setdefault((x % step, y % step), set()).add((x, y))
    areas = {layer: {} for layer, *_ in LAYERS}
    for (phase_x, phase_y), members in sorted(phases.items()):
        left, bottom = min(x for x, _ in members), min(y for _, y in members)
        count_x = (max(x for x, _ in members) - left) // step + 1
        count_y = (max(y for _, y in members) - bottom) // step + 1
        processor = db.TilingProcessor()
        processor.dbu = layout.dbu
        processor.scale_to_dbu = False
        processor.tile_size(step * layout.dbu, step * layout.dbu)
        processor.tile_origin(left * layout.dbu, bottom * layout.dbu)
        processor.tiles(count_x, count_y)
        processor.threads = threads
        receivers, script = {}, []
        for number, (layer, _, joined, slit, *_rest) in enumerate(LAYERS):
            receivers[layer] = Areas()
            processor.output(f"area{number}", receivers[layer])
            sources = find_layers(layout, joined)
            if not sources:
                script.append(f"_output(area{number}, 0.0);")
                continue
            processor.input(f"layer{number}", db.RecursiveShapeIterator(layout, top, sources))
            expression = f"layer{number}"
            slits = find_layers(layout, [slit]) if slit else []
            if slits:
                processor.input(f"slit{number}", db.RecursiveShapeIterator(layout, top, slits))
                expression = f"(layer{number} - slit{number})"
            script.append(f"_output(area{number}, to_f({expression}.area(_tile.bbox)));")
        processor.queue(" ".join(script))
        processor.execute("Layer areas per density cell")
        for layer, receiver in receivers.items():
            for x, y in members:
                key = (x, y, x + step, y + step)
                if key not in receiver.areas:
                    fail(f"tiling: no area of {layer} came back for the cell at ({x}, {y})")
                areas[layer][(x, y)] = receiver.areas[key]
    return areas


def microns(value, dbu):
    return f"{value * dbu:.3f}"


def box_text(box, dbu):
    return f"({microns(box.left, dbu)},{microns(box.bottom, dbu)};{microns(box.right, dbu)},{microns(box.top, dbu)})"


def limit_text(limits, rules):
    low, high = limits
    return f"{rules[low] * 100:.2f}" if low else "-", f"{rules[high] * 100:.2f}" if high else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="GDS to measure")
    parser.add_argument("--outline", required=True, nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="the die box in um")
    parser.add_argument("--deck", required=True, help="the kit's density deck")
    parser.add_argument("--layer-properties", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--table", type=Path, help="write the layer table (TSV) here")
    parser.add_argument("--windows", type=Path, help="write every window's density (TSV) here")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    start = time.time()

    sources, derived, keys, steps = read_deck(arguments.deck)
    rules, rule_files = read_rules(arguments.deck)
    names = read_layer_names(arguments.layer_properties)
    check_table(sources, derived, keys, steps, rules, names)

    layout, top = read_layout(arguments.gds, "layout")
    dbu = layout.dbu
    read_time = time.time() - start

    # Outline against the chip box that the deck divides by
    coordinates = [value / dbu for value in arguments.outline]
    if any(abs(value - round(value)) > 1e-6 for value in coordinates):
        fail(f"outline: {' '.join(map(str, arguments.outline))} is off the {dbu} um grid")
    outline = db.Box(*[int(round(value)) for value in coordinates])
    chip_source, chip_area, chip = chip_boundary(layout, top, sources)
    if chip != outline:
        fail(f"outline: the deck would take {box_text(chip, dbu)} from the {chip_source}, "
             f"but the outline is {box_text(outline, dbu)}")
    if not outline.contains(top.bbox().p1) or not outline.contains(top.bbox().p2):
        fail(f"outline: the layout's extent {box_text(top.bbox(), dbu)} reaches beyond the outline {box_text(outline, dbu)}")

    # Windows of each family, and the cells they and the outline are made of
    families = {}
    for family, size_key in WINDOW_SIZE_KEYS.items():
        size = int(round(rules[size_key] / dbu))
        step = int(round(size * steps[family]))
        if size != 2 * step:
            fail(f"windows: the deck steps {family} windows by {steps[family]} of their size, and this script "
                 f"measures half steps only")
        families[family] = (size, step, window_boxes(chip, size, step))
    if len({step for _, step, _ in families.values()}) != 1:
        fail("windows: the two window families have different steps")
    step = next(iter(families.values()))[1]
    cells = {(chip.left + i * step, chip.bottom + j * step)
             for i in range(-(-chip.width() // step)) for j in range(-(-chip.height() // step))}
    for _, _, boxes in families.values():
        for box in boxes:
            cells |= {(box.left + dx, box.bottom + dy) for dx in (0, step) for dy in (0, step)}
    measure_start = time.time()
    areas = measure_cells(layout, top, cells, step, arguments.threads)
    measure_time = time.time() - measure_start

    # Figures and limits per layer
    rows, window_rows, summaries = [], [], []
    for layer, variable, joined, slit, global_keys, window_keys, family in LAYERS:
        layer_areas = areas[layer]
        total = sum(layer_areas[(chip.left + i * step, chip.bottom + j * step)]
                    for i in range(-(-chip.width() // step)) for j in range(-(-chip.height() // step)))
        density = total / chip_area
        size, _, boxes = families[family]
        windows = []
        for box in boxes:
            inside = sum(layer_areas[(box.left + dx, box.bottom + dy)] for dx in (0, step) for dy in (0, step))
            windows.append((inside / box.area(), box))
        breaks = []
        low, high = global_keys
        if low and density < rules[low]:
            breaks.append(rule_name(low, layer))
        if high and density > rules[high]:
            breaks.append(rule_name(high, layer))
        if window_keys:
            low, high = window_keys
            below = [box for value, box in windows if value < rules[low] + WINDOW_TOLERANCE]
            above = [box for value, box in windows if value > rules[high] - WINDOW_TOLERANCE]
            breaks += [f"{rule_name(low, layer)}:{len(below)}"] if below else []
            breaks += [f"{rule_name(high, layer)}:{len(above)}"] if above else []
        for value, box in windows:
            marks = []
            if window_keys and value < rules[window_keys[0]] + WINDOW_TOLERANCE:
                marks.append(rule_name(window_keys[0], layer))
            if window_keys and value > rules[window_keys[1]] - WINDOW_TOLERANCE:
                marks.append(rule_name(window_keys[1], layer))
            window_rows.append(f"{layer}\t{box_text(box, dbu)}\t{value:.6f}\t{' '.join(marks) or '-'}")
        lowest = min(windows, key=lambda item: item[0]) if windows else None
        highest = max(windows, key=lambda item: item[0]) if windows else None
        global_low, global_high = limit_text(global_keys, rules)
        window_low, window_high = limit_text(window_keys, rules) if window_keys else ("-", "-")
        source_text = "+".join(f"{l}/{d}" for l, d in joined) + (f"-{slit[0]}/{slit[1]}" if slit else "")
        rows.append("\t".join([
            layer, source_text, str(total), f"{total * dbu * dbu:.6f}", f"{density:.6f}",
            f"{lowest[0]:.6f}" if lowest else "-", box_text(lowest[1], dbu) if lowest else "-",
            f"{highest[0]:.6f}" if highest else "-", box_text(highest[1], dbu) if highest else "-",
            str(len(windows)), global_low, global_high, window_low, window_high, " ".join(breaks) or "-"]))
        window_text = (f"windows {lowest[0] * 100:6.2f} % at {box_text(lowest[1], dbu)} to {highest[0] * 100:6.2f} % "
                       f"at {box_text(highest[1], dbu)}" if windows else "no window fits the outline")
        limits = f"global {global_low} to {global_high} %"
        if window_keys:
            limits += f", windows {window_low} to {window_high} %"
        summaries.append(f"{layer:<10} {density * 100:6.2f} % over the outline, {window_text}; limits {limits}; "
                         f"breaks {', '.join(breaks) if breaks else 'none'}")

    header = ["layer", "sources", "area_dbu2", "area_um2", "density", "window_min", "window_min_box", "window_max",
              "window_max_box", "windows", "global_min_pct", "global_max_pct", "window_min_pct", "window_max_pct",
              "breaks"]
    comment = (f"# Generated by scripts/measure_density.py from {arguments.gds}: chip {box_text(chip, dbu)} from the "
               f"{chip_source}, {chip_area * dbu * dbu:.6f} um2, rule values from "
               f"{' and '.join(str(path) for path in rule_files)}")
    table = [comment, "\t".join(header)] + rows
    if arguments.table:
        arguments.table.write_text("\n".join(table) + "\n")
    if arguments.windows:
        arguments.windows.write_text("\n".join([comment, "layer\twindow\tdensity\tbreaks"] + window_rows) + "\n")
    print("\n".join(table))
    print()
    print("\n".join(summaries))
    windows = {(box.left, box.bottom, box.right, box.top) for _, _, boxes in families.values() for box in boxes}
    print(f"density: {len(windows)} windows of {size * dbu:g} um made of {len(cells)} cells of {step * dbu:g} um, "
          f"read {read_time:.1f} s, measured {measure_time:.1f} s with {arguments.threads} threads, "
          f"{time.time() - start:.1f} s in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
