#!/usr/bin/env python3
"""Hold a placed level of jerez_chn and the layout settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

ASPECT = 1.4
ASPECT_TOLERANCE = 0.01
UTILIZATION = 62.0
UTILIZATION_TOLERANCE = 0.5
HALO = 20.0
CHANNEL = 80.0
EAST_COLUMN = 705.0
CHAINS = 16
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PIN_SIDES = {
    "west": ["adc_*", "trig_*", "clk", "rst_n", "scan_in*", "scan_en", "scan_mode"],
    "east": ["det_*", "scan_out*"],
    "north": ["ring_*"],
}

failures = []


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def kit_settings(path):
    text = Path(path).read_text()
    settings = {}
    for name, value in re.findall(r"^set (\w+) (.+)$", text, re.M):
        settings[name] = value.strip().strip("{}").split()
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for block in re.split(r"^MACRO ", text, flags=re.M)[1:]:
            name = block.split()[0]
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block)
            master = {"width": float(size.group(1)), "height": float(size.group(2)),
                      "block": bool(re.search(r"CLASS\s+BLOCK", block)), "pins": {}}
            for pin, body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", block, re.S | re.M):
                use = re.search(r"USE\s+(\w+)", body)
                direction = re.search(r"DIRECTION\s+(\w+)", body)
                rects = [tuple(map(float, r)) for r in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)]
                master["pins"][pin] = {"use": use.group(1) if use else "SIGNAL",
                                       "direction": direction.group(1) if direction else "",
                                       "rects": rects}
            masters[name] = master
    return masters


def read_def(path):
    """Die, rows, components, pins, blockages and net connections of a DEF."""
    design = {"rows": [], "components": {}, "pins": {}, "soft": [], "nets": {}, "wiring_layers": set(), "top_metal": []}
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(v) / units for v in die.groups()]
    for x, y, count_x, count_y, step_x in re.findall(
            r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+)", text, re.M):
        x, y = int(x) / units, int(y) / units
        design["rows"].append((x, y, x + int(count_x) * int(step_x) / units, y))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"][name] = (master, int(x) / units, int(y) / units, orient)
        elif entry.strip().startswith("-"):
            name, master = entry.split()[1:3]
            design["components"][name] = (master, None, None, None)
    for entry in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+).*?LAYER\s+(\S+).*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)",
                          entry, re.S)
        if match:
            name, net, layer, x, y = match.groups()
            design["pins"][name] = (net, layer, int(x) / units, int(y) / units)
    for soft in re.findall(r"PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section("BLOCKAGES")):
        design["soft"].append(tuple(int(v) / units for v in soft))
    for width, x1, y1, x2, y2 in re.findall(
            r"TopMetal2 (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", section("SPECIALNETS")):
        x2, y2 = (x1 if x2 == "*" else x2), (y1 if y2 == "*" else y2)
        half = int(width) / 2
        xs, ys = sorted((int(x1), int(x2))), sorted((int(y1), int(y2)))
        wide_x = xs[0] != xs[1]
        rect = (xs[0], ys[0] - half, xs[1], ys[1] + half) if wide_x else (xs[0] - half, ys[0], xs[1] + half, ys[1])
        design["top_metal"].append(tuple(v / units for v in rect))
    for entry in section("NETS").split(";\n"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        head = entry.split("+")[0]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        design["wiring_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry))
    return design


def unescape(name):
    return name.replace("\\", "")


def component_box(design, masters, name):
    master, x, y, orient = design["components"][name]
    width, height = masters[master]["width"], masters[master]["height"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def covered(box, rects):
    """True where the union of rects covers box, tested on a 1 um grid."""
    x = box[0] + 0.5
    while x < box[2]:
        y = box[1] + 0.5
        while y < box[3]:
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rects):
                return False
            y += 1.0
        x += 1.0
    return True


def pin_side(master):
    """Side of the signal pins of a master in R0."""
    rects = [r for pin in master["pins"].values() if pin["use"] not in ("POWER", "GROUND") for r in pin["rects"]]
    low = min(r[1] for r in rects)
    high = max(r[3] for r in rects)
    if high <= master["height"] / 10:
        return "south"
    if low >= master["height"] * 9 / 10:
        return "north"
    return "other"


def check_settings(flow, kit):
    floorplan = (Path(flow) / "floorplan.tcl").read_text()
    place = (Path(flow) / "place.tcl").read_text()

    def value(name):
        match = re.search(rf"^set {name} ([\d.]+)", floorplan, re.M)
        return float(match.group(1)) if match else None

    report("settings halo", (value("halo") or 0) >= HALO, f"halo {value('halo')} um, at least {HALO}")
    report("settings channel", (value("channel") or 0) >= CHANNEL, f"channel {value('channel')} um, at least {CHANNEL}")
    layers = [kit.get("MIN_ROUTING_LAYER", ["?"])[0], kit.get("MAX_ROUTING_LAYER", ["?"])[0]]
    uses_kit = "set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER" in place
    report("settings routing layers", uses_kit and layers == [SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]],
           f"placement routes signals on {'-'.join(layers)} from the kit set-up"
           + ("" if uses_kit else ", but place.tcl does not set them so"))


def check_design(design, start, masters, row_height):
    rows = [(r[0], r[1], r[2], r[1] + row_height) for r in design["rows"]]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    width, height = core[2] - core[0], core[3] - core[1]

    # Frozen outline, to the DEF's own grid
    def box_text(box):
        return f"({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}) um"

    def same(box, frozen):
        return all(abs(a - b) < 1e-4 for a, b in zip(box, frozen))

    report("die outline", same(design["die"], level.die), f"die {box_text(design['die'])}, frozen {box_text(level.die)}")
    report("core outline", same(core, level.core), f"core rows span {box_text(core)}, frozen {box_text(level.core)}")
    report("aspect", abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
           f"core {width:.2f} x {height:.2f} um, {width / height:.3f}, target {ASPECT}")

    area = sum(masters[c[0]]["width"] * masters[c[0]]["height"] for c in start["components"].values())
    utilization = 100 * area / (width * height)
    spare_area = sum(masters[c[0]]["width"] * masters[c[0]]["height"] for n, c in design["components"].items()
                     if unescape(n).startswith("spare_"))
    report("start utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{utilization:.2f}% after the scan swap, target {UTILIZATION}%; "
           f"{100 * (area + spare_area) / (width * height):.2f}% with the {spare_area:.0f} um2 of spare cells")

    unplaced = [n for n, c in design["components"].items() if c[1] is None]
    report("placed", not unplaced, f"{len(unplaced)} components unplaced" + (f", such as {unplaced[0]}" if unplaced else ""))

    macros = {n: component_box(design, masters, n) for n, c in design["components"].items()
              if masters[c[0]]["block"] and c[1] is not None}
    report("macros", len(macros) == level.macros == level.lanes + 4,
           f"{len(macros)} macros placed, {level.macros} expected for {level.lanes} lanes (a replica macro each, three alignment macros, the table)")
    for name, box in macros.items():
        inside = box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6
        clash = [other for other, b in macros.items() if other != name and overlaps(box, b)]
        report(f"macro {unescape(name)} inside", inside and not clash,
               "inside the core, overlapping nothing" if inside and not clash else f"outside the core or over {clash}")

    # Halos: no rows and no standard cells within the halo
    cells = [(n, component_box(design, masters, n)) for n, c in design["components"].items()
             if not masters[c[0]]["block"] and c[1] is not None]
    for name, box in macros.items():
        halo = (box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO)
        row_hits = [r for r in rows if overlaps(halo, r)]
        cell_hits = [n for n, b in cells if overlaps(halo, b)]
        report(f"macro {unescape(name)} halo", not row_hits and not cell_hits,
               f"{len(row_hits)} rows and {len(cell_hits)} cells within {HALO} um")

    # Pin edge from the LEF and the orientation, with a clear channel in front of it inside the core
    for name, box in macros.items():
        master_name, _, _, orient = design["components"][name]
        side = pin_side(masters[master_name])
        if orient in ("E", "W", "FE", "FW"):
            report(f"macro {unescape(name)} pin edge", False, f"rotated ({orient}), the plan places every macro unrotated")
            continue
        if orient in ("FS", "S"):
            side = {"south": "north", "north": "south"}.get(side, side)
        if side == "south":
            channel = (box[0], box[1] - CHANNEL, box[2], box[1])
        elif side == "north":
            channel = (box[0], box[3], box[2], box[3] + CHANNEL)
        else:
            report(f"macro {unescape(name)} pin edge", False, "signal pins not on one horizontal edge")
            continue
        inside = channel[1] >= core[1] - 1e-6 and channel[3] <= core[3] + 1e-6
        blocked = [other for other, b in macros.items() if other != name and overlaps(channel, b)]
        soft = covered(channel, design["soft"])
        report(f"macro {unescape(name)} pin edge", inside and not blocked and soft,
               f"{orient}, pins face {side}; {CHANNEL} um channel "
               + ("clear inside the core" if inside and not blocked else "leaves the core or meets a macro")
               + ("" if soft else ", not covered by soft blockages"))

    # Placement of each kind of macro
    replicas = {n: b for n, b in macros.items() if "_256x32_" in design["components"][n][0]}
    alignments = {n: b for n, b in macros.items() if "_2P_512x32_" in design["components"][n][0]}
    tables = {n: b for n, b in macros.items() if "_256x48_" in design["components"][n][0]}
    for name, box in replicas.items():
        lane = re.search(r"lane\D*(\d+)", unescape(name))
        want_north = lane is not None and int(lane.group(1)) % 2 == 0
        ok = lane is not None and (box[3] >= core[3] - 4.0 if want_north else box[1] <= core[1] + 1e-6)
        report(f"macro {unescape(name)} row", ok,
               f"lane {lane.group(1) if lane else '?'} along the {'north' if want_north else 'south'} edge")
    for name, box in alignments.items():
        report(f"macro {unescape(name)} column", box[2] >= core[2] - 1.0 and core[2] - box[0] <= EAST_COLUMN,
               f"against the east edge, {core[2] - box[0]:.1f} um of the {EAST_COLUMN} um column")
    for name, box in tables.items():
        report(f"macro {unescape(name)} corner", box[2] >= core[2] - 1.0 and box[3] >= core[3] - 4.0,
               "in the north-east corner")
    if replicas:
        gap = core[2] - max(b[2] for b in replicas.values())
        report("east column", gap >= EAST_COLUMN + HALO, f"{gap:.1f} um from the last replica macro to the east edge")


def check_pins(design):
    die = design["die"]
    for side, patterns in PIN_SIDES.items():
        wrong = []
        count = 0
        for name, (_, layer, x, y) in design["pins"].items():
            if not any(fnmatch.fnmatchcase(name, p) for p in patterns):
                continue
            count += 1
            at = {"west": abs(x - die[0]) < 2.0, "east": abs(x - die[2]) < 2.0, "north": abs(y - die[3]) < 2.0}[side]
            if not at or layer not in SIGNAL_LAYERS:
                wrong.append(name)
        report(f"pins {side}", count > 0 and not wrong,
               f"{count} pins" + (f", {len(wrong)} off the edge or its layers, such as {wrong[0]}" if wrong else ""))
    report("routing layers", design["wiring_layers"] <= set(SIGNAL_LAYERS),
           f"signal wiring on {sorted(design['wiring_layers']) or 'no layer yet'}")


def check_top_metal(design):
    """TopMetal2 lines wider than 5 um keep 5 um apart where they run side by side over 50 um."""
    lines = design["top_metal"]
    close = 0
    for i, a in enumerate(lines):
        for b in lines[i + 1:]:
            if max(min(a[2] - a[0], a[3] - a[1]), min(b[2] - b[0], b[3] - b[1])) <= 5.0:
                continue
            run_x = min(a[2], b[2]) - max(a[0], b[0])
            run_y = min(a[3], b[3]) - max(a[1], b[1])
            gap_y = max(a[1], b[1]) - min(a[3], b[3])
            gap_x = max(a[0], b[0]) - min(a[2], b[2])
            if (run_x > 50.0 and 0 <= gap_y < 5.0) or (run_y > 50.0 and 0 <= gap_x < 5.0):
                close += 1
    report("TopMetal2 spacing", lines and close == 0,
           f"{len(lines)} lines, {close} wide pairs closer than 5 um over a 50 um run")


def check_scan(design, masters):
    scan_flops = {n for n, c in design["components"].items()
                  if "SCD" in masters[c[0]]["pins"] and "SCE" in masters[c[0]]["pins"]}
    loads = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            direction = masters[design["components"][inst][0]]["pins"].get(pin, {}).get("direction")
            if direction != "OUTPUT":
                loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
    port_net = {name: pin[0] for name, pin in design["pins"].items()}

    def repeater(inst):
        """Output pin and inversion of a buffer or inverter, by its signal pins."""
        pins = {p for p, v in masters[design["components"][inst][0]]["pins"].items()
                if v["use"] not in ("POWER", "GROUND")}
        return {frozenset("AX"): ("X", 0), frozenset("AY"): ("Y", 1)}.get(frozenset(pins))

    def through_buffers(net):
        """The nets that a net reaches through buffers and inverters, with their inversion."""
        reached, todo = {net: 0}, [net]
        while todo:
            current = todo.pop()
            for inst, pin in loads.get(current, []):
                kind = repeater(inst) if pin == "A" else None
                following = net_of.get((inst, kind[0])) if kind else None
                if following and following not in reached:
                    reached[following] = reached[current] ^ kind[1]
                    todo.append(following)
        return {n for n, inverted in reached.items() if not inverted}

    enable_nets = through_buffers(port_net.get("scan_en", ""))
    open_enables = [f for f in scan_flops if net_of.get((f, "SCE")) not in enable_nets]
    report("scan enable", scan_flops and not open_enables,
           f"{len(scan_flops) - len(open_enables)} of {len(scan_flops)} scan flops on scan_en, spares included"
           + (f", not {unescape(open_enables[0])}" if open_enables else ""))

    # Spare flops stand outside the chains and their count until a change takes one into use: their
    # scan data comes from a tie cell
    spares = {f for f in scan_flops if unescape(f).startswith("spare_")}
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst != "PIN" and masters[design["components"][inst][0]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = design["components"][inst][0]
    chained = [f for f in spares if not re.match(r"sg13g2_tie", drivers.get(net_of.get((f, "SCD")), ""))]
    report("spare flops", not chained, f"{len(spares)} spare flops with their scan data tied, off the chains"
           + (f"; {unescape(chained[0])} takes its scan data from {drivers.get(net_of.get((chained[0], 'SCD')))}" if chained else ""))
    scan_flops = scan_flops - spares
    gates = {n for n, c in design["components"].items()
             if {"GATE", "SCE", "GCLK"} <= set(masters[c[0]]["pins"])}
    shut = [g for g in gates if net_of.get((g, "SCE")) not in enable_nets]
    report("clock gate test enable", not shut,
           f"{len(gates) - len(shut)} of {len(gates)} clock gates open on scan_en"
           + (f", such as {unescape(shut[0])}" if shut else ""))

    lengths = []
    seen = set()
    broken = []
    for index in range(CHAINS):
        net = port_net.get(f"scan_in[{index}]")
        end = port_net.get(f"scan_out[{index}]")
        length = 0
        while True:
            nets = through_buffers(net)
            if end in nets:
                break
            following = [inst for n in nets for inst, pin in loads.get(n, []) if pin == "SCD" and inst in scan_flops]
            if len(following) != 1 or following[0] in seen:
                broken.append(f"chain {index} after {length} flops")
                break
            seen.add(following[0])
            length += 1
            net = net_of.get((following[0], "Q"))
        lengths.append(length)
    report("scan chains", not broken and len(seen) == len(scan_flops),
           f"{CHAINS} chains hold {len(seen)} of {len(scan_flops)} scan flops" + (f"; broken: {broken[0]}" if broken else ""))
    if lengths and not broken:
        report("scan balance", max(lengths) - min(lengths) <= 1, f"chains of {min(lengths)} to {max(lengths)} flops")


def box_value(text):
    values = tuple(float(word) for word in text.split())
    if len(values) != 4:
        raise argparse.ArgumentTypeError(f"{text!r} is not four numbers")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--start", required=True, help="DEF after the scan swap, before placement")
    parser.add_argument("--kit", required=True, help="kit set-up Tcl")
    parser.add_argument("--flow", required=True, help="folder of the layout scripts")
    parser.add_argument("--die", required=True, type=box_value, help="the level's frozen die, x1 y1 x2 y2 in um")
    parser.add_argument("--core", required=True, type=box_value, help="the level's frozen core, x1 y1 x2 y2 in um")
    parser.add_argument("--macros", required=True, type=int, help="macro count of the level")
    parser.add_argument("--lanes", required=True, type=int, help="lane count of the level")
    args = parser.parse_args()
    global level
    level = argparse.Namespace(die=args.die, core=args.core, macros=args.macros, lanes=args.lanes)
    try:
        kit = kit_settings(args.kit)
        masters = read_lef([kit["SC_LEF"][0]] + kit["ADDITIONAL_LEFS"])
        site = re.search(r"^SITE\s+\S+.*?SIZE\s+[\d.]+\s+BY\s+([\d.]+)", Path(kit["SC_LEF"][0]).read_text(), re.S | re.M)
        design = read_def(args.def_file)
        start = read_def(args.start)
        check_settings(args.flow, kit)
        check_design(design, start, masters, float(site.group(1)))
        check_pins(design)
        check_top_metal(design)
        check_scan(design, masters)
    except (OSError, KeyError, AttributeError, ValueError, IndexError, TypeError) as error:
        report("check ran", False, f"{type(error).__name__}: {error}")
    print(f"{'FAIL' if failures else 'PASS'} floorplan check: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
