# Fill of a routed layout, drawn into the top cell of its GDS and listed for its database: the kit's
# fill pattern, or on the layers filled by shape rectangles cut from the open room by lanes on one
# grid, outside the macros, the cells, the pin access and the keep-outs around the clock tree's and
# the listed nets, with Activ fill outside the rows

import argparse
import json
import math
import os
import re
import sys
import time

import klayout.db as db

FILL_DATATYPE = 22
NO_FILL_DATATYPES = (23, 24)

# Metal stack from the bottom, with the kit's rule prefix of each layer's fill
METALS = [
    ("Metal1", 8, "MFil"),
    ("Metal2", 10, "MFil"),
    ("Metal3", 30, "MFil"),
    ("Metal4", 50, "MFil"),
    ("Metal5", 67, "MFil"),
    ("TopMetal1", 126, "TM1Fil"),
    ("TopMetal2", 134, "TM2Fil"),
]
ACTIV = 1
MANUFACTURING_GRID = 0.005
FILLER_PREFIX = "sg13g2_fill_"

# Metal fill rules of the kit's extra rules, which judge the fill drawn by shape. The rule table
# holds 2.0 and 0.6 um for the first two, which those rules do not read.
FILL_WIDTH = 1.0          # M2Fil.a1
FILL_SPACE = 0.42         # M2Fil.b
FILL_TO_TRANS = 1.0       # M2Fil.d
TRANS = 26

# Half the widest signal or clock wire, since keep-out nets are read as centre lines
WIRE_HALF_WIDTH = 0.25

# Front-end layers that Activ fill keeps its space from, with the kit's rule of each
FRONT_END_SPACES = [
    (1, "AFil_c1"),   # Activ
    (5, "AFil_c"),    # GatPoly
    (6, "AFil_c"),    # Cont
    (31, "AFil_d"),   # NWell
    (32, "AFil_d"),   # nBuLay
    (26, "AFil_e"),   # TRANS
    (46, "AFil_i"),   # PWell
]

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="*", default=[])
parser.add_argument("--layers", required=True)
parser.add_argument("--keepout-nets", default="")
parser.add_argument("--net-space", type=float, required=True)
parser.add_argument("--net-space-adjacent", type=float, required=True)
parser.add_argument("--pin-access", type=float, required=True)
parser.add_argument("--port-clock-space", type=float, default=0)
parser.add_argument("--port-clock-space-adjacent", type=float, default=0)
parser.add_argument("--activ-edge", type=float, required=True)
parser.add_argument("--passes", type=int, default=2)
parser.add_argument("--narrow", type=float, default=0)
parser.add_argument("--narrow-space", type=float, default=0)
parser.add_argument("--shape-layers", default="")
parser.add_argument("--lane-pitch", default="")
parser.add_argument("--room-gds", default="")
parser.add_argument("--refill-boxes", default="")
parser.add_argument("--fill-from", default="")
parser.add_argument("--out", required=True)
parser.add_argument("--shapes", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

started = time.time()


def fail(message):
    print(f"fill: {message}", file=sys.stderr)
    sys.exit(1)


# The kit's rule values, as its density deck reads them
rules_path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json")
rules = json.load(open(rules_path))["drc_rules"]


def rule(name):
    if name not in rules:
        fail(f"the kit's rule table has no {name}")
    return float(rules[name])


layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
dbu = layout.dbu


def to_dbu(value):
    return int(round(value / dbu))


for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype in NO_FILL_DATATYPES + (FILL_DATATYPE,) and not top.begin_shapes_rec(layer_index).at_end():
        fail(f"the input already holds shapes on {info.layer}/{info.datatype}")

# Outline, rows and macros from the DEF and the GDS
def_text = open(args.def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M).group(1))
die_match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", def_text, re.M)
die = db.Box(*[to_dbu(int(value) / units) for value in die_match.groups()])
if die != top.bbox():
    fail(f"the DEF's die {die} is not the GDS's extent {top.bbox()}")

lef_text = "".join(open(lef).read() for lef in args.lef)
site_sizes = {name: (float(width), float(height))
              for name, width, height in re.findall(r"^SITE\s+(\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", lef_text, re.M | re.S)}
rows = db.Region()
for site, x, y, count_x, count_y, step_x, step_y in re.findall(
        r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", def_text, re.M):
    if site not in site_sizes:
        fail(f"no LEF gives the size of site {site}")
    site_width, site_height = site_sizes[site]
    x0 = int(x) / units
    y0 = int(y) / units
    width = (int(count_x) - 1) * int(step_x) / units + site_width
    rows.insert(db.Box(to_dbu(x0), to_dbu(y0), to_dbu(x0 + width), to_dbu(y0 + site_height)))
rows.merge()
if rows.is_empty():
    fail("the DEF has no rows")

macro_cells = {}
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("RM_IHPSG13_"):
        macro_cells.setdefault(cell.cell_index(), []).append(instance.bbox())
if not macro_cells:
    fail("the layout holds no macro")

filler_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(FILLER_PREFIX)]
logic_cells = db.Region()
for instance in top.each_inst():
    if instance.cell_index not in macro_cells and instance.cell_index not in filler_cells:
        logic_cells.insert(instance.bbox())
if not filler_cells or logic_cells.is_empty():
    fail("the layout holds no filler cells or no other cells")

# Layers that each macro draws or that its LEF obstructs or pins
lef_layers = {}
for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", lef_text, re.M | re.S):
    lef_layers[name] = set(re.findall(r"LAYER (\S+)", body))
directions = dict(re.findall(r"^LAYER\s+(\S+)\s+TYPE\s+ROUTING.*?DIRECTION\s+(\S+)", lef_text, re.M | re.S))
metal_names = {number: name for name, number, _ in METALS}


def macro_layers(cell_index):
    cell = layout.cell(cell_index)
    drawn = set()
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.layer in metal_names and not cell.bbox_per_layer(layer_index).empty():
            drawn.add(metal_names[info.layer])
    return drawn | (lef_layers.get(cell.name, set()) & set(metal_names.values()))


macro_keepout = {name: db.Region() for name, _, _ in METALS}
macro_all = db.Region()
for cell_index, boxes in macro_cells.items():
    layers = macro_layers(cell_index)
    for box in boxes:
        macro_all.insert(box)
        for name in layers:
            macro_keepout[name].insert(box)

# Keep-out nets: the clock tree's nets and the listed ones, their wires in the DEF as centre lines
# and via points
keepout_names = set()
if args.keepout_nets:
    for line in open(args.keepout_nets):
        line = line.strip()
        if line and not line.startswith("#"):
            keepout_names.add(line.split()[0].replace("\\", ""))


def unescape(name):
    return name.replace("\\", "")


nets_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", def_text, re.M | re.S)
if nets_section is None:
    fail("the DEF has no NETS section")
clock_names = set()
port_clock_names = set()
for block in re.split(r"\n    - ", nets_section.group(1)):
    if "+ USE CLOCK" in block.split("+ ROUTED")[0]:
        clock_names.add(unescape(block.split(None, 1)[0]))
        if "( PIN " in block.split("+")[0]:
            port_clock_names.add(unescape(block.split(None, 1)[0]))
if not clock_names:
    fail("the DEF marks no net USE CLOCK")
keepout_names |= clock_names
metal_order = [name for name, _, _ in METALS]
net_wires = {name: db.Region() for name, _, _ in METALS}
port_wires = {name: db.Region() for name, _, _ in METALS}
found_nets = set()


half_width = to_dbu(WIRE_HALF_WIDTH)
point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
for block in re.split(r"\n    - ", nets_section.group(1)):
    header = block.split(None, 1)
    if not header or unescape(header[0]) not in keepout_names:
        continue
    found_nets.add(unescape(header[0]))
    wires = port_wires if args.port_clock_space and unescape(header[0]) in port_clock_names else net_wires
    for statement in re.findall(r"(?:ROUTED|NEW) (\S+)([^\n]*)", block):
        layer, rest = statement
        if layer not in wires:
            continue
        points = []
        x = y = None
        for px, py in point.findall(rest.split("RECT")[0]):
            x = int(px) if px != "*" else x
            y = int(py) if py != "*" else y
            points.append((to_dbu(x / units), to_dbu(y / units)))
        if len(points) >= 2:
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                wires[layer].insert(db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)).enlarged(half_width, half_width))
        elif points:
            spot = db.Box(points[0][0], points[0][1], points[0][0], points[0][1]).enlarged(half_width, half_width)
            wires[layer].insert(spot)
            if "RECT" not in rest and metal_order.index(layer) + 1 < len(metal_order):
                wires[metal_order[metal_order.index(layer) + 1]].insert(spot)
missing = sorted(keepout_names - found_nets)
if missing:
    fail(f"{len(missing)} keep-out nets are not in the DEF, such as {' '.join(missing[:5])}")

# Signal pins of the block, with room for the chip's wire to reach them
pin_keepout = {name: db.Region() for name, _, _ in METALS}
pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", def_text, re.M | re.S).group(1)
for pin in re.split(r"\n    - ", pins_section):
    if "USE SIGNAL" not in pin:
        continue
    for layer, x1, y1, x2, y2, px, py in re.findall(
            r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pin):
        if layer in pin_keepout:
            box = db.Box(to_dbu((int(px) + int(x1)) / units), to_dbu((int(py) + int(y1)) / units),
                         to_dbu((int(px) + int(x2)) / units), to_dbu((int(py) + int(y2)) / units))
            pin_keepout[layer].insert(box)


grid = to_dbu(MANUFACTURING_GRID)


def snap(value):
    return int(round(value / grid)) * grid


def shapes_of(layer_number, recursive):
    """The drawn shapes of a layer number, of the top cell alone or through the standard cells too,
    fill and marker datatypes apart. Macros are kept out by their outlines instead."""
    region = db.Region()
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.layer != layer_number or info.datatype in NO_FILL_DATATYPES + (FILL_DATATYPE,):
            continue
        if recursive:
            iterator = top.begin_shapes_rec(layer_index)
            iterator.unselect_cells(list(macro_cells))
            region.insert(iterator)
        else:
            region.insert(top.shapes(layer_index))
    return region


def grid_fill(region, patterns, name):
    """Rectangles of each pattern (width, height, space) in turn, the first on a fixed grid and each
    later one in what the earlier ones left, keeping its space from them."""
    # A later pass places its tiles from an origin of its own, which need not lie on the
    # manufacturing grid, so every tile is moved to the nearest grid point. The region and the
    # spaces are widened by one grid step first, so that no move breaks a space.
    boxes = []
    target = region.sized(-grid)
    for step, (width, height, space) in enumerate(patterns):
        fill_cell = layout.create_cell(f"fill_{name}_{step}")
        tile = db.Box(0, 0, to_dbu(width), to_dbu(height))
        step_x = db.Vector(to_dbu(width + space), 0)
        step_y = db.Vector(0, to_dbu(height + space))
        margin = db.Vector(to_dbu(space) + grid, to_dbu(space) + grid)
        origin = db.Point(die.left + to_dbu(space), die.bottom + to_dbu(space))
        # Polygons that took no tile come back apart from the rest of what is left
        remaining = db.Region()
        untouched = db.Region()
        top.fill_region(target, fill_cell.cell_index(), tile, step_x, step_y, origin if step == 0 else None,
                        remaining, margin, untouched, die)
        target = remaining + untouched
        for instance in top.each_inst():
            if instance.cell_index == fill_cell.cell_index():
                for array in instance.cell_inst.each_trans():
                    box = tile.transformed(array)
                    shift = db.Vector(snap(box.left) - box.left, snap(box.bottom) - box.bottom)
                    box = box.moved(shift)
                    boxes.append((box.left, box.bottom, box.right, box.top))
        layout.delete_cell(fill_cell.cell_index())
    return sorted(keep_spaced(boxes, to_dbu(min(space for _, _, space in patterns))))


def keep_spaced(boxes, space):
    """The tiles in the order placed, less each one that comes closer than the space to one kept
    before it. A pass places the tiles of each polygon of its region from an origin of its own, and
    two polygons can lie closer than the space, at a corner or across a narrow cut."""
    size = 8 * space + 10000
    grid_cells = {}
    kept = []
    for box in boxes:
        left, bottom, right, top_edge = box
        column_first, column_last = (left - space) // size, (right + space) // size
        row_first, row_last = (bottom - space) // size, (top_edge + space) // size
        near = False
        for column in range(column_first, column_last + 1):
            for row in range(row_first, row_last + 1):
                for other in grid_cells.get((column, row), ()):
                    dx = max(0, other[0] - right, left - other[2])
                    dy = max(0, other[1] - top_edge, bottom - other[3])
                    if dx * dx + dy * dy < space * space:
                        near = True
                        break
                if near:
                    break
            if near:
                break
        if near:
            continue
        kept.append(box)
        for column in range(left // size, right // size + 1):
            for row in range(bottom // size, top_edge // size + 1):
                grid_cells.setdefault((column, row), []).append(box)
    return kept


def opened(region, width):
    """The region less every part narrower than width."""
    half = width // 2 - 1
    return region.sized(-half).sized(half)


def largest_box(polygon, width):
    """The largest rectangle of at least width by width inside a Manhattan polygon, on the grid of
    its own edges."""
    parts = [part.bbox() for part in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids)]
    xs = sorted({x for box in parts for x in (box.left, box.right)})
    ys = sorted({y for box in parts for y in (box.bottom, box.top)})
    column = {x: index for index, x in enumerate(xs)}
    row = {y: index for index, y in enumerate(ys)}
    covered = [[False] * (len(xs) - 1) for _ in range(len(ys) - 1)]
    for box in parts:
        for j in range(row[box.bottom], row[box.top]):
            for i in range(column[box.left], column[box.right]):
                covered[j][i] = True
    best = None
    for first in range(len(ys) - 1):
        open_columns = [True] * (len(xs) - 1)
        for last in range(first, len(ys) - 1):
            open_columns = [a and b for a, b in zip(open_columns, covered[last])]
            if not any(open_columns):
                break
            height = ys[last + 1] - ys[first]
            if height < width:
                continue
            i = 0
            while i < len(open_columns):
                if not open_columns[i]:
                    i += 1
                    continue
                start = i
                while i < len(open_columns) and open_columns[i]:
                    i += 1
                run = xs[i] - xs[start]
                if run >= width and (best is None or run * height > best[0]):
                    best = (run * height, db.Box(xs[start], ys[first], xs[i], ys[last + 1]))
    return best[1] if best else None


def trim_spaced(boxes, space, width):
    """The pieces in the order given, each trimmed on the side that faces a piece kept before it
    until it keeps the space, or dropped where that leaves it under the fill width."""
    size = 8 * space + 10000
    grid_cells = {}
    kept = []
    for box in boxes:
        left, bottom, right, top_edge = box
        for _ in range(8):
            near = None
            for column in range((left - space) // size, (right + space) // size + 1):
                for row in range((bottom - space) // size, (top_edge + space) // size + 1):
                    for other in grid_cells.get((column, row), ()):
                        dx = max(0, other[0] - right, left - other[2])
                        dy = max(0, other[1] - top_edge, bottom - other[3])
                        if dx * dx + dy * dy < space * space:
                            near = other
                            break
                    if near:
                        break
                if near:
                    break
            if near is None:
                break
            # Cut along the axis that loses the least of the piece
            cuts = []
            if near[0] >= right - (right - left) // 2:
                cuts.append((left, bottom, near[0] - space, top_edge))
            if near[2] <= left + (right - left) // 2:
                cuts.append((near[2] + space, bottom, right, top_edge))
            if near[1] >= top_edge - (top_edge - bottom) // 2:
                cuts.append((left, bottom, right, near[1] - space))
            if near[3] <= bottom + (top_edge - bottom) // 2:
                cuts.append((left, near[3] + space, right, top_edge))
            cuts = [cut for cut in cuts if cut[2] - cut[0] >= width and cut[3] - cut[1] >= width]
            if not cuts:
                left = None
                break
            left, bottom, right, top_edge = max(cuts, key=lambda cut: ((cut[2] - cut[0]) * (cut[3] - cut[1]), cut))
        else:
            left = None
        if left is None:
            continue
        if (right - left) % 2 and (top_edge - bottom) % 2:
            right -= grid
            if right - left < width:
                continue
        box = (left, bottom, right, top_edge)
        kept.append(box)
        for column in range(left // size, right // size + 1):
            for row in range(bottom // size, top_edge // size + 1):
                grid_cells.setdefault((column, row), []).append(box)
    return kept


def shape_fill(room, pitch, name):
    """Rectangles cut from the room by lanes on one grid fixed to the outline: a lane of the fill
    space, or wider where the pitch passes the largest piece, between pieces of at most the largest
    side. A piece that is not a rectangle is split into the largest rectangles that keep the space
    from each other, and every part under the fill width is dropped."""
    width = to_dbu(FILL_WIDTH)
    space = to_dbu(FILL_SPACE)
    largest = to_dbu(rule("MFil_a2"))
    pitch = to_dbu(pitch)
    if pitch % grid or pitch < width + space:
        fail(f"the lane pitch of {name}, {pitch * dbu} um, is off the grid or below the fill width and space")
    side = min(pitch - space, largest)
    lanes = db.Region()
    for x in range(die.left + side, die.right, pitch):
        lanes.insert(db.Box(x, die.bottom, x + pitch - side, die.top))
    for y in range(die.bottom + side, die.top, pitch):
        lanes.insert(db.Box(die.left, y, die.right, y + pitch - side))
    pieces = opened(room - lanes, width)
    boxes = []
    split = 0
    for polygon in pieces.each():
        if polygon.is_box():
            boxes.append(polygon.bbox())
            continue
        split += 1
        waiting = [polygon]
        while waiting:
            part = waiting.pop()
            if part.is_box():
                boxes.append(part.bbox())
                continue
            box = largest_box(part, width)
            if box is None:
                continue
            boxes.append(box)
            rest = opened(db.Region(part) - db.Region(box.enlarged(space, space)), width)
            waiting.extend(rest.each())
    kept = []
    for box in boxes:
        # Edges come from wires and spaces on the manufacturing grid, so snapping moves none
        snapped = db.Box(-((-box.left) // grid) * grid, -((-box.bottom) // grid) * grid,
                         (box.right // grid) * grid, (box.top // grid) * grid)
        if snapped.width() < width or snapped.height() < width:
            continue
        # The router keeps a box as a wire about its centre line, which needs an even width in one
        # direction at least
        if snapped.width() % 2 and snapped.height() % 2:
            snapped.right -= grid
        if snapped.width() < width or snapped.height() < width:
            continue
        if snapped.width() > largest or snapped.height() > largest:
            fail(f"a {name} piece {snapped} is wider than the largest fill side")
        kept.append((snapped.left, snapped.bottom, snapped.right, snapped.top))

    # Opening a polygon parts it where a neck narrower than the fill width was, and the parts can
    # come out closer than the fill space, so the larger pieces are kept first and every piece
    # closer than the space to a kept one is dropped
    kept.sort(key=lambda box: (-(box[2] - box[0]) * (box[3] - box[1]), box))
    kept = sorted(trim_spaced(kept, space, width))
    pieces = db.Region([db.Box(*box) for box in kept])
    narrow = pieces.width_check(width).count()
    close = pieces.space_check(space).count()
    if narrow or close:
        fail(f"{name}: {narrow} pieces narrower than {width * dbu} um and {close} closer than {space * dbu} um")
    return kept, split


shape_layers = args.shape_layers.split()
lane_pitch = {}
for item in args.lane_pitch.split():
    layer_name, _, value = item.partition(":")
    lane_pitch[layer_name] = float(value)
for name in shape_layers:
    if name not in ("Metal2", "Metal3", "Metal4") or name not in lane_pitch:
        fail(f"{name} cannot be filled by shape or has no lane pitch")
if not math.isclose(rule("MFil_c"), FILL_SPACE) and shape_layers:
    fail("the rule table's space to metal (MFil.c) is not the fill space that the fill by shape assumes")
trans = db.Region()
for layer_index in layout.layer_indexes():
    if layout.get_info(layer_index).layer == TRANS:
        trans.insert(top.begin_shapes_rec(layer_index))
room_layout = None

# A later change clears the fill in boxes around its nets and draws it again there alone: on a
# layer filled by shape, in every lane cell that a box touches, so that the pieces come out as
# before wherever the wires did not change, and elsewhere in the boxes and the pieces they touch
refill_boxes = None
previous = {}
if args.refill_boxes:
    if not args.fill_from:
        fail("a refill needs the fill list that it starts from")
    refill_boxes = db.Region()
    for line in open(args.refill_boxes):
        if line.strip() and not line.startswith("#"):
            fields = line.split()
            if len(fields) < 4:
                fail(f"unreadable box line '{line.strip()}' in {args.refill_boxes}")
            refill_boxes.insert(db.Box(*[to_dbu(float(value)) for value in fields[-4:]]))
    if refill_boxes.is_empty():
        fail(f"{args.refill_boxes} holds no box")
    with open(args.fill_from) as handle:
        header = handle.readline()
        if f"units of {dbu} um" not in header:
            fail(f"{args.fill_from} is not in database units of {dbu} um")
        for line in handle:
            fields = line.split("\t")
            if len(fields) != 5:
                fail(f"unreadable fill line '{line.strip()}' in {args.fill_from}")
            previous.setdefault(fields[0], []).append(db.Box(*[int(value) for value in fields[1:]]))
    for name in args.layers.split():
        if name not in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
            fail(f"a refill draws Metal1 to Metal5 alone, not {name}")


def lane_cells(boxes, pitch):
    """Every lane cell of the grid that a box touches."""
    pitch = to_dbu(pitch)
    side = min(pitch - to_dbu(FILL_SPACE), to_dbu(rule("MFil_a2")))
    cells = db.Region()
    for box in boxes.each():
        box = box.bbox()
        for i in range((box.left - die.left) // pitch, (box.right - die.left) // pitch + 1):
            for j in range((box.bottom - die.bottom) // pitch, (box.top - die.bottom) // pitch + 1):
                cell = db.Box(die.left + i * pitch, die.bottom + j * pitch, die.left + i * pitch + side, die.bottom + j * pitch + side)
                if cell.overlaps(box) or cell.touches(box):
                    cells.insert(cell)
    cells.merge()
    return cells


def refill_split(name, allowed):
    """The old pieces kept, and the room that the refill may take on one layer."""
    old = db.Region()
    old.merged_semantics = False
    for box in previous.get(name, []):
        old.insert(box)
    if name in shape_layers:
        region = lane_cells(refill_boxes, lane_pitch[name])
    else:
        region = refill_boxes + old.interacting(refill_boxes)
        region.merge()
    kept = old.not_interacting(region)
    return [polygon.bbox() for polygon in kept.each()], (allowed & region) - kept.sized(to_dbu(FILL_SPACE))


report = []
shape_lines = []
requested = args.layers.split()
known = [name for name, _, _ in METALS] + ["Activ"]
for name in requested:
    if name not in known:
        fail(f"no fill is defined for layer {name}")

# Metal fill
for position, (name, number, prefix) in enumerate(METALS):
    if name not in requested:
        continue
    layer_started = time.time()
    to_metal = rule(f"{prefix}_c")
    # The pattern's long side runs along the layer's routing direction, so that tiles fit between
    # the wires
    short, long = sorted((rule(f"{prefix}_size_x"), rule(f"{prefix}_size_y")))
    width, height = (short, long) if directions.get(name) == "VERTICAL" else (long, short)
    space = rule(f"{prefix}_space")
    # On Metal1 the fill takes the room inside filler cells, between their rails, and keeps out of
    # every other cell's outline, so that no cell's own nets see it
    if name == "Metal1":
        blocked = shapes_of(number, False) + logic_cells
        for layer_index in layout.layer_indexes():
            if layout.get_info(layer_index).layer == number:
                iterator = top.begin_shapes_rec(layer_index)
                iterator.unselect_all_cells()
                iterator.select_cells(filler_cells)
                blocked.insert(iterator)
    else:
        blocked = shapes_of(number, True)
    blocked += macro_keepout[name]
    blocked.merge()
    blocked = blocked.sized(to_dbu(to_metal))
    # Keep-out nets: a wider space beside them on their own layer, and none of the layers above and
    # below directly over them
    blocked += net_wires[name].sized(to_dbu(args.net_space))
    for neighbour in (METALS[position - 1:position] if position else []) + METALS[position + 1:position + 2]:
        blocked += net_wires[neighbour[0]].sized(to_dbu(args.net_space_adjacent))
    # The clock nets from a block pin to the root buffer are the longest clock wires, and the
    # chip's driver sees all of their fill
    if args.port_clock_space:
        blocked += port_wires[name].sized(to_dbu(args.port_clock_space))
        for neighbour in (METALS[position - 1:position] if position else []) + METALS[position + 1:position + 2]:
            blocked += port_wires[neighbour[0]].sized(to_dbu(args.port_clock_space_adjacent))
    blocked += pin_keepout[name].sized(to_dbu(to_metal + args.pin_access))
    inside = db.Region(die.enlarged(-to_dbu(to_metal), -to_dbu(to_metal)))
    allowed = inside - blocked
    free = 100.0 * allowed.area() / die.area()
    kept = []
    if name in shape_layers:
        allowed -= trans.sized(to_dbu(FILL_TO_TRANS))
        room = opened(allowed, to_dbu(FILL_WIDTH))
        room_share = 100.0 * room.area() / die.area()
        if args.room_gds:
            if room_layout is None:
                room_layout = db.Layout()
                room_layout.dbu = dbu
                room_top = room_layout.create_cell("room")
                # The density deck takes the chip's area from the placement boundary
                room_top.shapes(room_layout.layer(189, 0)).insert(die)
            room_top.shapes(room_layout.layer(number, FILL_DATATYPE)).insert(room)
        if refill_boxes is not None:
            kept, allowed = refill_split(name, allowed)
        boxes, split = shape_fill(allowed, lane_pitch[name], name)
        print(f"fill: {name} room {room_share:.2f}% of the outline after parts under {FILL_WIDTH} um, "
              f"{split} pieces split into rectangles", flush=True)
    else:
        patterns = [(width, height, space)] * args.passes
        if prefix == "MFil" and args.narrow:
            narrow_width = args.narrow
            for length in (long, 2.0, narrow_width):
                patterns.append((narrow_width, length, args.narrow_space) if width < height else (length, narrow_width, args.narrow_space))
        if refill_boxes is not None:
            kept, allowed = refill_split(name, allowed)
        boxes = grid_fill(allowed, patterns, name)
    if kept:
        redrawn = len(boxes)
        boxes = sorted(boxes + [(box.left, box.bottom, box.right, box.top) for box in kept])
        print(f"fill: {name} {redrawn} pieces drawn again beside {len(kept)} kept", flush=True)
    fill_layer = layout.layer(number, FILL_DATATYPE)
    for box in boxes:
        top.shapes(fill_layer).insert(db.Box(*box))
        shape_lines.append(f"{name}\t" + "\t".join(str(value) for value in box))
    area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
    report.append((name, len(boxes), area * dbu * dbu, 100.0 * area / die.area(), time.time() - layer_started))
    print(f"fill: {name} {len(boxes)} shapes, {100.0 * area / die.area():.2f}% of the outline, in {free:.2f}% open to fill, "
          f"{time.time() - layer_started:.0f} s", flush=True)

# A refill carries the fill of every other layer over unchanged
if refill_boxes is not None:
    for name, number, _ in METALS:
        if name not in requested and name in previous:
            fill_layer = layout.layer(number, FILL_DATATYPE)
            for box in sorted((box.left, box.bottom, box.right, box.top) for box in previous[name]):
                top.shapes(fill_layer).insert(db.Box(*box))
                shape_lines.append(f"{name}\t" + "\t".join(str(value) for value in box))
            print(f"fill: {name} {len(previous[name])} pieces carried over", flush=True)

# Activ fill in the GDS alone, outside the rows and the macros
if "Activ" in requested:
    layer_started = time.time()
    width = rule("AFil_size_x")
    height = rule("AFil_size_y")
    space = rule("AFil_space")
    # Rows and macros held back by the widest front-end space stand for the cells' and macros' shapes
    widest = max(rule(space_rule) for _, space_rule in FRONT_END_SPACES)
    blocked = (rows + macro_all).sized(to_dbu(widest))
    for number, space_rule in FRONT_END_SPACES:
        blocked += shapes_of(number, False).sized(to_dbu(rule(space_rule)))
    inside = db.Region(die.enlarged(-to_dbu(args.activ_edge), -to_dbu(args.activ_edge)))
    allowed = inside - blocked
    boxes = grid_fill(allowed, [(width, height, space)] * args.passes, "Activ")
    fill_layer = layout.layer(ACTIV, FILL_DATATYPE)
    for box in boxes:
        top.shapes(fill_layer).insert(db.Box(*box))
    area = len(boxes) * to_dbu(width) * to_dbu(height)
    report.append(("Activ", len(boxes), area * dbu * dbu, 100.0 * area / die.area(), time.time() - layer_started))
    print(f"fill: Activ {len(boxes)} shapes, {100.0 * area / die.area():.2f}% of the outline, "
          f"{time.time() - layer_started:.0f} s", flush=True)

# Same input, same bytes: no time stamp in the library header
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.out, options)
if args.room_gds:
    if room_layout is None:
        fail("no layer is filled by shape, so there is no room to write")
    room_layout.write(args.room_gds, options)

with open(args.shapes, "w") as handle:
    handle.write(f"# metal fill of {os.path.basename(args.out)}, written by flow/fill.py: layer, box in database units of {dbu} um\n")
    handle.write("\n".join(shape_lines) + "\n")

with open(args.report, "w") as handle:
    handle.write("layer\tshapes\tarea_um2\tshare_pct\tseconds\n")
    for name, count, area, share, seconds in report:
        handle.write(f"{name}\t{count}\t{area:.1f}\t{share:.3f}\t{seconds:.0f}\n")
    handle.write(f"# keep-out nets {len(found_nets)} ({len(clock_names)} of the clock tree), net space {args.net_space} um "
                 f"on their layer and {args.net_space_adjacent} um above and below, pin access {args.pin_access} um\n")
    if args.port_clock_space:
        handle.write(f"# clock nets from a block pin {len(port_clock_names)} ({' '.join(sorted(port_clock_names))}), "
                     f"space {args.port_clock_space} um on their layer and {args.port_clock_space_adjacent} um above and below\n")

print(f"fill: {sum(item[1] for item in report)} shapes on {len(report)} layers in {time.time() - started:.0f} s, written to {args.out}")
