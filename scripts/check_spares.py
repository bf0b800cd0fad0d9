#!/usr/bin/env python3
"""Hold the signed-off layout of a level to its spare cell plan and the metal revision's tie pairs."""

import argparse
import math
import re
import sys
from pathlib import Path

import numpy

REACH = 150.0
SAMPLE = 10.0
FANOUT_LIMIT = 8
REVISION_BITS = 8

failures = []


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def tcl_list(text):
    """Words and braced groups of a Tcl list, one level deep."""
    items, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                items.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                items.append(word)
            word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


def read_settings(path):
    """Masters and cluster rows as the stage script sets them."""
    text = Path(path).read_text()

    def braced(name):
        match = re.search(rf"^set {name} \{{(.*?)^\}}", text, re.S | re.M)
        if not match:
            raise ValueError(f"{path} sets no {name}")
        return match.group(1)

    words = tcl_list(braced("spare_masters"))
    masters = dict(zip(words[0::2], words[1::2]))
    rows = [tcl_list(row) for row in tcl_list(braced("spare_rows"))]
    for cell in [cell for row in rows for cell in row]:
        if kind_of(cell) not in masters:
            raise ValueError(f"cluster cell {cell} has no master in spare_masters")
    return masters, rows


def kind_of(cell):
    return re.sub(r"\d+$", "", cell)


def grid_points(core, pitches, size):
    """Every grid point of the plan, by column and row, with its place in um: from the centre of a
    cluster at one core edge to that of one at the other."""
    width, height = core[2] - core[0] - size[0], core[3] - core[1] - size[1]
    columns = math.ceil(width / pitches[0] - 1e-9) + 1
    rows = math.ceil(height / pitches[1] - 1e-9) + 1
    step_x, step_y = width / (columns - 1), height / (rows - 1)
    x0, y0 = core[0] + size[0] / 2, core[1] + size[1] / 2
    corners = {(0, 0), (columns - 1, 0), (0, rows - 1), (columns - 1, rows - 1)}
    return {(c, r): (x0 + c * step_x, y0 + r * step_y)
            for r in range(rows) for c in range(columns) if (c + r) % 2 == 0 or (c, r) in corners}, columns, rows


def kit_settings(path):
    text = Path(path).read_text()
    return {name: value.strip().strip("{}").split() for name, value in re.findall(r"^set (\w+) (.+)$", text, re.M)}


def read_lef(paths):
    masters = {}
    for path in paths:
        for block in re.split(r"^MACRO ", Path(path).read_text(), flags=re.M)[1:]:
            name = block.split()[0]
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block)
            pins = {}
            for pin, body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", block, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", body)
                use = re.search(r"USE\s+(\w+)", body)
                pins[pin] = {"direction": direction.group(1) if direction else "",
                             "use": use.group(1) if use else "SIGNAL"}
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "block": bool(re.search(r"CLASS\s+BLOCK", block)), "pins": pins}
    return masters


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"rows": [], "components": {}, "nets": {}, "pins": {}}
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        design["rows"].append((int(x) / units, int(y) / units, (int(x) + int(count) * int(step)) / units))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            raise ValueError(f"{path} has no {name} section")
        return match.group(1)

    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient, status)
        elif entry.strip().startswith("-"):
            name, master = entry.split()[1:3]
            design["components"][name.replace("\\", "")] = (master, None, None, None, "UNPLACED")
    for entry in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if match:
            design["pins"][match.group(1).replace("\\", "")] = match.group(2).replace("\\", "")
    for entry in section("NETS").split(";\n"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1].replace("\\", "")
        head = entry.split("+")[0]
        design["nets"][name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return design


def read_netlist(path):
    """Instances of a flat Verilog netlist with their cells."""
    text = Path(path).read_text()
    instances = {}
    for master, name in re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        instances[name.lstrip("\\")] = master
    return instances


def orient_text(orient):
    return {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}.get(orient, orient)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="signed-off DEF of the level")
    parser.add_argument("--netlist", required=True, help="signed-off netlist of the level")
    parser.add_argument("--plan", required=True, help="spare table that the stage wrote")
    parser.add_argument("--settings", required=True, help="the stage script, whose cluster sets the grid with the pitch")
    parser.add_argument("--pitch", required=True, help="the level's grid pitch along x and y in um")
    parser.add_argument("--kit", required=True, help="kit set-up Tcl")
    parser.add_argument("--core", required=True, help="the level's core, x1 y1 x2 y2 in um")
    parser.add_argument("--taken", help="after a metal-only change, its summary, which names every spare that it took")
    args = parser.parse_args()
    try:
        check(args)
    except (OSError, KeyError, AttributeError, ValueError, IndexError, TypeError) as error:
        report("check ran", False, f"{type(error).__name__}: {error}")
    print(f"{'FAIL' if failures else 'PASS'} spare check: {len(failures)} failed")
    return 1 if failures else 0


def check(args):
    core = tuple(float(v) for v in args.core.split())
    if len(core) != 4:
        raise ValueError(f"core {args.core!r} is not four numbers")
    pitches = [float(v) for v in args.pitch.split()]
    if len(pitches) != 2:
        raise ValueError(f"pitch {args.pitch!r} is not two numbers")
    kinds, cluster_rows = read_settings(args.settings)
    cluster = [cell for row in cluster_rows for cell in row]
    kit = kit_settings(args.kit)
    masters = read_lef([kit["SC_LEF"][0]] + kit["ADDITIONAL_LEFS"])
    size = (max(sum(masters[kinds[kind_of(cell)]]["width"] for cell in row) for row in cluster_rows),
            len(cluster_rows) * masters[kinds[kind_of(cluster[0])]]["height"])
    design = read_def(args.def_file)
    netlist = read_netlist(args.netlist)
    components = design["components"]

    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    def direction(inst, pin):
        if inst == "PIN":
            return "PIN"
        return masters[components[inst][0]]["pins"].get(pin, {}).get("direction", "")

    def loads(net):
        return [(i, p) for i, p in design["nets"].get(net, []) if direction(i, p) not in ("OUTPUT",)]

    def signal_pins(master):
        return {p: v["direction"] for p, v in masters[master]["pins"].items() if v["use"] not in ("POWER", "GROUND")}

    # Expected grid from the committed settings, and the plan that the stage wrote
    points, columns, rows = grid_points(core, pitches, size)
    expected = {f"spare_{c}_{r}_{cell}": kinds[kind_of(cell)] for (c, r) in points for cell in cluster}
    plan_rows = [line.split("\t") for line in Path(args.plan).read_text().splitlines()
                 if line and not line.startswith("#") and not line.startswith("name\t")]
    plan = {}
    for row in plan_rows:
        if len(row) != 5:
            raise ValueError(f"{args.plan}: unreadable line {row}")
        plan[row[0]] = (row[1], float(row[2]), float(row[3]), row[4])
    report("plan", set(plan) <= set(expected) and all(plan[n][0] == expected[n] for n in plan),
           f"{len(plan)} spares planned, each a cell of the grid's {len(points)} clusters of {len(cluster)} "
           f"({columns} by {rows} points, at most {pitches[0]} by {pitches[1]} um apart)")

    # A grid point without a single cell of its cluster is a hole
    holes = [point for point in points
             if not any(f"spare_{point[0]}_{point[1]}_{cell}" in components for cell in cluster)]
    report("grid complete", not holes,
           f"{len(points) - len(holes)} of {len(points)} grid points hold their cluster"
           + (f"; holes at {', '.join(f'column {c} row {r}' for c, r in holes[:4])}" if holes else ""))

    missing = [n for n in expected if n not in components and not any(
        n.startswith(f"spare_{c}_{r}_") for c, r in holes)]
    unplanned = [n for n in expected if n not in plan]
    report("spares present", not missing and not unplanned,
           f"{len(expected) - len(missing)} of {len(expected)} spares in the layout"
           + (f"; removed: {', '.join(missing[:4])}" if missing else "")
           + (f"; {len(unplanned)} not in the plan, such as {unplanned[0]}" if unplanned else ""))
    extra = [n for n in components if n.startswith("spare_") and n not in expected]
    report("no other spares", not extra, f"{len(extra)} cells named spare_ outside the plan"
           + (f", such as {extra[0]}" if extra else ""))

    resized = [n for n in plan if n in components and components[n][0] != plan[n][0]]
    report("spares unresized", not resized,
           f"{len(resized)} spares of another cell than planned" + (f", such as {resized[0]} ({components[resized[0]][0]})" if resized else ""))
    moved = [n for n in plan if n in components and (
        components[n][1] is None or abs(components[n][1] - plan[n][1]) > 1e-3 or abs(components[n][2] - plan[n][2]) > 1e-3
        or components[n][3] != orient_text(plan[n][3]))]
    report("spares in place", not moved,
           f"{len(plan) - len(moved)} of {len(plan)} spares at their planned place and orientation"
           + (f"; moved: {moved[0]} to ({components[moved[0]][1]}, {components[moved[0]][2]}) {components[moved[0]][3]},"
              f" planned ({plan[moved[0]][1]}, {plan[moved[0]][2]}) {orient_text(plan[moved[0]][3])}" if moved else ""))
    loose = [n for n in plan if n in components and components[n][4] != "FIXED"]
    report("spares fixed", not loose, f"{len(loose)} spares not fixed (FIRM)" + (f", such as {loose[0]}" if loose else ""))
    in_netlist = [n for n in plan if n in components and netlist.get(n) != components[n][0]]
    report("spares in the netlist", not in_netlist,
           f"{len(plan) - len(in_netlist)} of {len(plan)} spares in {Path(args.netlist).name} as the same cell"
           + (f"; not so: {in_netlist[0]}" if in_netlist else ""))

    # A spare is taken once an output drives a load. Only a change may take one, and it must name
    # each in its summary.
    def output_loads(name):
        found = []
        for pin, way in signal_pins(components[name][0]).items():
            net = net_of.get((name, pin))
            if way == "OUTPUT" and net:
                found += [(pin, net, load) for load in loads(net) if load[0] != name]
        return found

    taken = {name for name in plan if name in components and kind_of(name.rsplit("_", 1)[1]) != "tie" and output_loads(name)}
    if args.taken:
        named = set(re.findall(r"\bspare_\d+_\d+_[a-z]+\d+\b", Path(args.taken).read_text()))
        report("spares taken", taken == named,
               f"{len(taken)} spares drive loads, {len(named)} named in {Path(args.taken).name}"
               + (f"; taken but not named: {', '.join(sorted(taken - named)[:4])}" if taken - named else "")
               + (f"; named but not taken: {', '.join(sorted(named - taken)[:4])}" if named - taken else ""))
        for name in sorted(taken):
            drives = output_loads(name)
            targets = ", ".join(f"{inst}/{pin}" for _, _, (inst, pin) in drives[:4]) + (", ..." if len(drives) > 4 else "")
            print(f"TAKEN {name}: {kind_of(name.rsplit('_', 1)[1])} ({components[name][0]}), "
                  + "; ".join(f"{pin} on {net}" for pin, net in sorted({(pin, net) for pin, net, _ in drives}))
                  + f", {len(drives)} {'load' if len(drives) == 1 else 'loads'}: {targets}")

    # Connections: free inputs on the cluster's tie-low, scan enable on the scan_en tree, free
    # outputs unloaded, and every input of a taken spare driven
    drivers = {net: [(i, p) for i, p in connections if direction(i, p) in ("OUTPUT", "PIN")]
               for net, connections in design["nets"].items()}
    enable_nets = scan_enable_nets(design, components, masters, net_of)
    untied, open_enable, loaded, undriven = [], [], [], []
    for name in plan:
        if name not in components:
            continue
        prefix = name.rsplit("_", 1)[0]
        tie = f"{prefix}_tie0"
        tie_net = net_of.get((tie, "L_LO"))
        for pin, way in signal_pins(components[name][0]).items():
            net = net_of.get((name, pin))
            if way == "OUTPUT":
                if kind_of(name.rsplit("_", 1)[1]) == "tie":
                    continue
                if name not in taken or not args.taken:
                    if net and [load for load in loads(net) if load[0] != name]:
                        loaded.append(f"{name}/{pin}")
            elif pin == "SCE":
                if net not in enable_nets:
                    open_enable.append(f"{name}/{pin}")
            elif way == "INPUT":
                if name in taken and args.taken:
                    if net is None or not [d for d in drivers.get(net, []) if d[0] != name]:
                        undriven.append(f"{name}/{pin}")
                elif net is None or net != tie_net or components.get(tie, ("",))[0] != kinds.get("tie"):
                    untied.append(f"{name}/{pin}")
    for name in [n for n in plan if kind_of(n.rsplit("_", 1)[1]) == "tie" and n in components]:
        net = net_of.get((name, "L_LO"))
        strangers = [i for i, p in design["nets"].get(net, []) if not i.startswith(name.rsplit("_", 1)[0] + "_")]
        if strangers:
            loaded.append(f"{name}/L_LO to {strangers[0]}")
    free = "free " if args.taken else ""
    report("spare inputs tied", not untied,
           f"{len(untied)} {free}spare inputs off their cluster's tie-low" + (f", such as {untied[0]}" if untied else ""))
    if args.taken:
        report("taken spare inputs driven", not undriven,
               f"{len(undriven)} inputs of taken spares on no driven net" + (f", such as {undriven[0]}" if undriven else ""))
    report("spare scan enables", not open_enable,
           f"{len(open_enable)} spare flops off the scan_en tree" + (f", such as {open_enable[0]}" if open_enable else ""))
    report("spare outputs unloaded", not loaded,
           f"{len(loaded)} {free}spare outputs drive a load" + (f", such as {loaded[0]}" if loaded else ""))

    if args.taken:
        free_reach(design, components, masters, cluster, taken, size[0])
    else:
        check_reach(design, components, masters, kinds, cluster, size[0])
    check_revision(design, components, masters, net_of, loads)
    check_leaves(design, components, masters, net_of, loads, taken if args.taken else set())


def scan_enable_nets(design, components, masters, net_of):
    """The nets that scan_en reaches through buffers and inverters, not inverted."""
    reached, todo = {design["pins"].get("scan_en"): 0}, [design["pins"].get("scan_en")]
    while todo:
        net = todo.pop()
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN" or pin != "A":
                continue
            pins = {p for p, v in masters[components[inst][0]]["pins"].items() if v["use"] not in ("POWER", "GROUND")}
            kind = {frozenset("AX"): ("X", 0), frozenset("AY"): ("Y", 1)}.get(frozenset(pins))
            following = net_of.get((inst, kind[0])) if kind else None
            if following and following not in reached:
                reached[following] = reached[net] ^ kind[1]
                todo.append(following)
    return {net for net, inverted in reached.items() if not inverted}


def nearest_distance(samples, centres):
    nearest = numpy.full(len(samples), numpy.inf)
    for start in range(0, len(centres), 64):
        block = centres[start:start + 64]
        nearest = numpy.minimum(nearest, (numpy.abs(samples[:, None, 0] - block[None, :, 0])
                                          + numpy.abs(samples[:, None, 1] - block[None, :, 1])).min(axis=1))
    return nearest


def free_reach(design, components, masters, cluster, taken, width):
    """After a change, the farthest row position from a free spare of each kind, on the rows that
    the reach judges. The specification's reach holds for the unused grid, so this is shown, not
    judged."""
    samples = numpy.concatenate([numpy.column_stack([xs, numpy.full(len(xs), y + 1.89)])
                                 for x1, y, x2 in design["rows"] if x2 - x1 >= width
                                 for xs in [numpy.arange(x1 + SAMPLE / 2, x2, SAMPLE)]])
    for kind in sorted({kind_of(cell) for cell in cluster} - {"tie"}):
        spares = [(name, master, x, y) for name, (master, x, y, orient, status) in components.items()
                  if name.startswith("spare_") and kind_of(name.rsplit("_", 1)[1]) == kind and x is not None]
        free = numpy.array([(x + masters[master]["width"] / 2, y + masters[master]["height"] / 2)
                            for name, master, x, y in spares if name not in taken])
        if not len(free):
            raise ValueError(f"no free spare {kind} in the layout")
        nearest = nearest_distance(samples, free)
        index = int(nearest.argmax())
        print(f"NOTE free reach {kind}: {len(free)} of {len(spares)} free, the farthest row position "
              f"{nearest[index]:.1f} um along x plus y at ({samples[index][0]:.1f}, {samples[index][1]:.1f}), "
              f"{int((nearest > REACH).sum())} of {len(samples)} beyond {REACH} (not judged after a change)")


def check_reach(design, components, masters, kinds, cluster, width):
    """Every row position, every SAMPLE um, within REACH of a spare of each kind. Row segments
    narrower than a cluster can hold no spare flop, so they are measured and shown, not judged."""
    judged, narrow = [], []
    for x1, y, x2 in design["rows"]:
        xs = numpy.arange(x1 + SAMPLE / 2, x2, SAMPLE)
        (judged if x2 - x1 >= width else narrow).append(numpy.column_stack([xs, numpy.full(len(xs), y + 1.89)]))
    judged = numpy.concatenate(judged)
    narrow = numpy.concatenate(narrow) if narrow else numpy.zeros((0, 2))
    misses, worst, worst_narrow, worst_text = 0, 0.0, 0.0, []
    for kind in sorted({kind_of(cell) for cell in cluster} - {"tie"}):
        centres = numpy.array([(x + masters[master]["width"] / 2, y + masters[master]["height"] / 2)
                               for name, (master, x, y, orient, status) in components.items()
                               if name.startswith("spare_") and kind_of(name.rsplit("_", 1)[1]) == kind
                               and x is not None])
        if not len(centres):
            raise ValueError(f"no spare {kind} in the layout")
        for samples, narrow_ones in ((judged, False), (narrow, True)):
            if not len(samples):
                continue
            nearest = numpy.full(len(samples), numpy.inf)
            for start in range(0, len(centres), 64):
                block = centres[start:start + 64]
                nearest = numpy.minimum(nearest, (numpy.abs(samples[:, None, 0] - block[None, :, 0])
                                                  + numpy.abs(samples[:, None, 1] - block[None, :, 1])).min(axis=1))
            index = int(nearest.argmax())
            if narrow_ones:
                worst_narrow = max(worst_narrow, float(nearest[index]))
                continue
            worst = max(worst, float(nearest[index]))
            far = int((nearest > REACH).sum())
            misses += far
            if far:
                worst_text.append(f"{kind} {nearest[index]:.1f} um at ({samples[index][0]:.1f}, {samples[index][1]:.1f})")
    report("reach", misses == 0,
           f"{len(judged)} row positions every {SAMPLE} um, the farthest {worst:.1f} um along x plus y from its nearest "
           f"spare of some kind (limit {REACH})" + (f"; {misses} beyond: {'; '.join(worst_text[:4])}" if misses else ""))
    print(f"NOTE reach: {len(narrow)} row positions in segments narrower than a cluster ({width:.2f} um) not judged, "
          f"the farthest {worst_narrow:.1f} um from a spare of some kind")


def check_revision(design, components, masters, net_of, loads):
    """The revision's tie pairs: side by side, one wired into the read logic and one unloaded."""
    cells = {n: c for n, c in components.items()
             if "revision" in n and re.match(r"sg13g2_tie(hi|lo)$", c[0])}
    report("revision cells", len(cells) == 2 * REVISION_BITS,
           f"{len(cells)} tie cells of the metal revision, {2 * REVISION_BITS} expected")
    pairs = {}
    for name in cells:
        match = re.search(r"\[(\d+)\]|_(\d+)(?:_|$)", name)
        if not match:
            report("revision pairs", False, f"{name} names no bit")
            return
        pairs.setdefault(int(match.group(1) or match.group(2)), []).append(name)
    bad = []
    for bit, names in sorted(pairs.items()):
        if len(names) != 2 or {cells[n][0] for n in names} != {"sg13g2_tiehi", "sg13g2_tielo"}:
            bad.append(f"bit {bit}: {names}")
            continue
        outputs = {n: net_of.get((n, "L_HI" if cells[n][0] == "sg13g2_tiehi" else "L_LO")) for n in names}
        driven = {n: [load for load in loads(outputs[n]) if load[0] != n] if outputs[n] else [] for n in names}
        used = [n for n in names if driven[n]]
        if len(used) != 1:
            bad.append(f"bit {bit}: {len(used)} of the pair drive a load")
            continue
        read_logic = used[0].split(".")[0]
        if not all(inst.split(".")[0] == read_logic for inst, _ in driven[used[0]]):
            bad.append(f"bit {bit}: {used[0]} drives cells outside {read_logic}")
            continue
        a, b = sorted(names, key=lambda n: cells[n][1])
        width = masters[cells[a][0]]["width"]
        if cells[a][2] != cells[b][2] or abs(cells[a][1] + width - cells[b][1]) > 1e-3 or cells[a][4] != "FIXED" \
                or cells[b][4] != "FIXED":
            bad.append(f"bit {bit}: {a} and {b} are not side by side and fixed")
    report("revision pairs", len(pairs) == REVISION_BITS and not bad,
           f"{len(pairs) - len(bad)} of {REVISION_BITS} bits with their pair side by side, one cell driving the read logic"
           + (f"; {bad[0]}" if bad else ""))


def check_leaves(design, components, masters, net_of, loads, taken):
    """Every clock net that reaches a flop's or a macro's clock pin, and every clock gate's output,
    keeps a free slot under the fanout limit, antenna diodes aside. After a change, a leaf that
    clocks a spare flop the change took may use its free slot, and no leaf may pass the limit."""
    gates = {name for name, master in masters.items() if {"GATE", "GCLK"} <= set(master["pins"])}
    diodes = {name for name in masters if "antenna" in name}
    ties = {inst for inst, c in components.items() if c[0].startswith("sg13g2_tie")}
    leaves = set()
    for net, connections in design["nets"].items():
        if any(inst in ties for inst, _ in connections):
            continue
        for inst, pin in connections:
            if inst == "PIN":
                continue
            master = components[inst][0]
            if master in gates:
                if pin == "GCLK":
                    leaves.add(net)
            elif pin == "CLK" or (masters[master]["block"] and pin.endswith("_CLK")):
                leaves.add(net)

    def fanout(net):
        return len([load for load in loads(net) if load[0] == "PIN" or components[load[0]][0] not in diodes])

    def takes_spare(net):
        return any(inst in taken and pin == "CLK" for inst, pin in design["nets"][net])

    filled = sorted(net for net in leaves if fanout(net) == FANOUT_LIMIT and takes_spare(net))
    full = sorted((fanout(net), net) for net in leaves
                  if fanout(net) > FANOUT_LIMIT or (fanout(net) == FANOUT_LIMIT and net not in filled))
    report("free slot on clock leaves", leaves and not full,
           f"{len(leaves)} clock nets that reach a flop or a macro or leave a clock gate, largest fanout "
           f"{max((fanout(n) for n in leaves), default=0)} (a free slot needs fewer than {FANOUT_LIMIT})"
           + (f", {len(filled)} filled by a taken spare flop: {', '.join(filled[:4])}" if filled else "")
           + (f"; full: {full[-1][1]} with {full[-1][0]}" if full else ""))


if __name__ == "__main__":
    sys.exit(main())
