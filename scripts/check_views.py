#!/usr/bin/env python3
"""Hold the hand-off views of a jerez_chn level to one set of pins with one direction each."""

import argparse
import re
import sys
from pathlib import Path

CELL = "jerez_chn"
SUPPLY_LAYER = "TopMetal2"
CORNER_ORDER = ["slow", "typ", "fast"]
# The ring domain runs on ring_clk in functional use and on clk in shift
RING_CLOCK = {"func": "ring_clk", "shift": "clk"}
# Clocks of each reset pin's checks. In functional use each reset is released through a
# synchronizer in both domains. In shift scan_mode gives every flop rst_n, the ring domain's
# synchronizers included, so ring_rst_n ends at the deselected input of a multiplexer.
RESET_CLOCKS = {"func": {"rst_n": {"clk", "ring_clk"}, "ring_rst_n": {"clk", "ring_clk"}},
                "shift": {"rst_n": {"clk"}, "ring_rst_n": set()}}
CHECK_TYPES = ("setup_", "hold_", "recovery_", "removal_")
SCAN_CELL = re.compile(r"sg13g2_sdf")
DIRECTIONS = {"input": "input", "output": "output", "inout": "inout",
              "i": "input", "o": "output", "b": "inout"}

failures = []


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def compare(name, reference, other, what):
    """Both ways: pins that one side lacks, and pins whose direction differs."""
    lacking = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    turned = sorted(pin for pin in set(reference) & set(other) if reference[pin] != other[pin])
    problems = []
    if lacking:
        problems.append(f"{len(lacking)} LEF pins missing from {what}: {' '.join(lacking[:5])}")
    if extra:
        problems.append(f"{len(extra)} pins of {what} not in the LEF: {' '.join(extra[:5])}")
    if turned:
        problems.append(f"{len(turned)} pins with another direction in {what}: "
                        + " ".join(f"{pin} ({reference[pin]} in the LEF, {other[pin]})" for pin in turned[:5]))
    report(name, not problems, "; ".join(problems) or f"{len(reference)} pins, same directions in {what}")


# LEF

def read_lef(path):
    signals, supplies, layers = {}, {}, {}
    text = path.read_text()
    macro = re.search(rf"^MACRO {CELL}\s*$(.*?)^END {CELL}\s*$", text, re.M | re.S)
    if not macro:
        raise SystemExit(f"FAIL lef: {path} has no MACRO {CELL}")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", macro.group(1), re.M)
    if not size:
        raise SystemExit(f"FAIL lef: MACRO {CELL} of {path} has no SIZE")
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(1), re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        if not direction:
            raise SystemExit(f"FAIL lef: pin {name} of {path} has no DIRECTION")
        kind = use.group(1).lower() if use else "signal"
        target = supplies if kind in ("power", "ground") else signals
        target[name] = direction.group(1).lower()
        layers[name] = set(re.findall(r"LAYER (\S+) ;", body))
    return signals, supplies, layers, (float(size.group(1)), float(size.group(2)))


# GDS top cell and its pin labels

def read_gds(path):
    try:
        import klayout.db
    except ImportError:
        raise SystemExit("FAIL gds: the klayout module does not import, so the GDS can't be read")
    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    labels = set()
    for layer in layout.layer_indexes():
        for shape in tops[0].shapes(layer).each(klayout.db.Shapes.STexts):
            labels.add(shape.text.string)
    box = tops[0].dbbox()
    return [cell.name for cell in tops], (box.left, box.bottom, box.right, box.top), labels


# Verilog port list

def read_verilog_ports(path):
    ports = {}
    with path.open() as netlist:
        header = []
        for line in netlist:
            header.append(line)
            if re.match(r"\s*(wire|assign)\b", line) or re.match(r"\s*\w+\s+\S+\s*\(\s*$", line):
                break
    text = "".join(header)
    if not re.search(rf"\bmodule\s+{CELL}\b", text):
        raise SystemExit(f"FAIL netlist: {path} has no module {CELL} at its head")
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in (part.strip() for part in names.split(",")):
            if width:
                high, low = (int(bound) for bound in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


# Liberty

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("/*") or token == "\\\n":
            continue
        yield token


class Group:
    def __init__(self, kind, arguments):
        self.kind, self.arguments = kind, arguments
        self.attributes, self.groups = {}, []


def parse_liberty(path):
    tokens = list(liberty_tokens(path.read_text()))
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def arguments():
        values = []
        while tokens[position] != ")":
            token = take()
            if token != ",":
                values.append(token.strip('"'))
        take()
        return values

    def body(group):
        while tokens[position] != "}":
            name = take()
            if tokens[position] == ":":
                take()
                value = []
                while tokens[position] != ";":
                    value.append(take())
                take()
                group.attributes[name] = " ".join(value).strip('"')
            elif tokens[position] == "(":
                take()
                values = arguments()
                if tokens[position] == "{":
                    take()
                    child = Group(name, values)
                    body(child)
                    take()
                    group.groups.append(child)
                elif tokens[position] == ";":
                    take()
                    group.attributes.setdefault(name, values)
                else:
                    group.attributes.setdefault(name, values)
            else:
                raise SystemExit(f"FAIL liberty: {path} does not parse near token {position}: {name!r}")

    try:
        if take() != "library" or take() != "(":
            raise SystemExit(f"FAIL liberty: {path} does not begin with a library group")
        library = Group("library", arguments())
        take()
        body(library)
    except IndexError:
        raise SystemExit(f"FAIL liberty: {path} ends inside a group")
    return library


def liberty_cell(library, path):
    cells = [group for group in library.groups if group.kind == "cell" and group.arguments == [CELL]]
    if len(cells) != 1:
        raise SystemExit(f"FAIL liberty: {path} has {len(cells)} cells named {CELL}")
    return cells[0]


def liberty_pins(cell):
    pins, supplies = {}, set()
    for group in cell.groups:
        if group.kind == "pg_pin":
            supplies.add(group.arguments[0])
        members = [group] if group.kind == "pin" else [g for g in group.groups if g.kind == "pin"] \
            if group.kind == "bus" else []
        for pin in members:
            pins[pin.arguments[0]] = pin.attributes.get("direction", "none")
    return pins, supplies


def related_clocks(cell, name):
    """Clocks of the edge arcs of one output pin."""
    pins = [g for g in cell.groups if g.kind == "pin" and g.arguments == [name]]
    return {timing.attributes.get("related_pin") for pin in pins for timing in pin.groups
            if timing.kind == "timing" and timing.attributes.get("timing_type") in ("rising_edge", "falling_edge")}


def check_clocks(cell, name):
    """Clocks of the setup, hold, recovery and removal arcs of one input pin."""
    pins = [g for g in cell.groups if g.kind == "pin" and g.arguments == [name]]
    return {timing.attributes.get("related_pin") for pin in pins for timing in pin.groups
            if timing.kind == "timing" and timing.attributes.get("timing_type", "").startswith(CHECK_TYPES)}


def clock_to_output(cell):
    """Worst delay of each output's clock arcs, over rise and fall tables."""
    worst = {}
    pins = [g for g in cell.groups if g.kind == "pin"]
    pins += [p for g in cell.groups if g.kind == "bus" for p in g.groups if p.kind == "pin"]
    for pin in pins:
        for timing in (g for g in pin.groups if g.kind == "timing"):
            if timing.attributes.get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            for table in (g for g in timing.groups if g.kind in ("cell_rise", "cell_fall")):
                values = [float(number) for row in table.attributes.get("values", []) for number in row.split(",")]
                if values:
                    worst[pin.arguments[0]] = max(worst.get(pin.arguments[0], values[0]), max(values))
    return worst


# SPEF ports

def read_spef_ports(path):
    names, ports = {}, {}
    section = None
    with path.open() as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                break
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if line.startswith("*PORTS"):
                section = "ports"
                continue
            fields = line.split()
            if not fields:
                continue
            if section == "names" and fields[0].startswith("*") and len(fields) == 2:
                names[fields[0]] = fields[1]
            elif section == "ports" and len(fields) >= 2 and fields[1] in ("I", "O", "B"):
                name = names.get(fields[0], fields[0]).replace("\\", "")
                ports[name] = DIRECTIONS[fields[1].lower()]
            elif fields[0].startswith("*"):
                section = None
    return ports


# Scan chain list: chain, scan input, scan output, flop count, length, flops in order

def tcl_words(text):
    """Top-level words of a Tcl list, braces stripped once, backslashes kept."""
    words, depth, word = [], 0, ""
    for character in text:
        if character == "{":
            depth += 1
            if depth == 1:
                continue
        elif character == "}":
            depth -= 1
            if depth == 0:
                words.append(word)
                word = ""
                continue
        if depth == 0 and character.isspace():
            if word:
                words.append(word)
            word = ""
        else:
            word += character
    if depth:
        raise ValueError("unbalanced braces")
    if word:
        words.append(word)
    return words


def read_chains(path):
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        try:
            chain, scan_in, scan_out, count, _length, flops = tcl_words(line)
            chains.append((chain, scan_in, scan_out, int(count),
                           [flop.replace("\\", "") for flop in tcl_words(flops)]))
        except ValueError as error:
            raise SystemExit(f"FAIL scan chains: line {number} of {path} does not parse ({error})")
    return chains


def read_instances(path):
    """Cell of each instance of the flat netlist, by its name without escapes."""
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    with path.open() as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                instances[match.group(2).lstrip("\\")] = match.group(1)
    return instances


def read_timer_log(path):
    lef, libraries, read = {}, {}, set()
    for line in path.read_text().splitlines():
        fields = line.split()
        if line.startswith("lef-pin ") and len(fields) == 4:
            lef[fields[1]] = (fields[2], fields[3])
        elif line.startswith("lib-pin ") and len(fields) == 4:
            libraries.setdefault(fields[1], {})[fields[2]] = fields[3]
        elif re.match(r"read (\S+\.lib): library ", line):
            read.add(line.split()[1].rstrip(":"))
    return lef, libraries, read


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=Path, help="folder of the hand-off views")
    parser.add_argument("--timer", type=Path, required=True, help="log of scripts/read_views.tcl on the same folder")
    parser.add_argument("--cell", default="jerez_chn", help="top cell of the level")
    arguments = parser.parse_args()
    global CELL
    CELL = arguments.cell
    views = arguments.views

    wanted = [f"{CELL}.lef", f"{CELL}.v", f"{CELL}.pg.v", f"{CELL}.gds",
              f"{CELL}_func.sdc", f"{CELL}_shift.sdc", f"{CELL}_scan_chains.txt"]
    libraries = sorted(views.glob(f"{CELL}_*.lib"))
    # Functional models are CELL_CORNER.lib, shift models CELL_shift_CORNER.lib
    modes = {}
    for path in libraries:
        name = path.name[len(CELL) + 1:-len(".lib")]
        mode, corner = name.split("_", 1) if name.startswith("shift_") else ("func", name)
        modes.setdefault(mode, {})[corner.split("_")[0]] = path
    corners = sorted(path.name[len(CELL) + 1:-len(".lib")] for path in modes.get("func", {}).values())
    missing = [name for name in wanted if not (views / name).is_file()]
    missing += [f"{CELL}_{corner}.spef" for corner in corners if not (views / f"{CELL}_{corner}.spef").is_file()]
    incomplete = sorted(mode for mode in ("func", "shift")
                        if sorted(modes.get(mode, {})) != sorted(CORNER_ORDER))
    report("files", not missing and not incomplete,
           f"missing {' '.join(missing)}" if missing else
           f"models of {' '.join(incomplete)} not one for each of {' '.join(CORNER_ORDER)}" if incomplete else
           f"corners {' '.join(corners)}, functional and shift models of each")
    if missing or incomplete:
        return 1

    signals, supplies, layers, size = read_lef(views / f"{CELL}.lef")
    report("lef", bool(signals), f"{len(signals)} signal pins, supplies {' '.join(sorted(supplies))}")
    off_layer = sorted(name for name in supplies if layers[name] != {SUPPLY_LAYER})
    report("lef supplies", len(supplies) >= 2 and not off_layer,
           f"on {' '.join(sorted(set().union(*(layers[name] for name in off_layer))))} too: {' '.join(off_layer)}"
           if off_layer else f"{' '.join(sorted(supplies))} on {SUPPLY_LAYER} only")

    tops, box, labels = read_gds(views / f"{CELL}.gds")
    outline = (0.0, 0.0, *size)
    report("gds", tops == [CELL] and all(abs(a - b) < 0.001 for a, b in zip(box, outline)),
           f"top cells {' '.join(tops)}, outline {box} against the LEF's {outline}")
    lacking = sorted((set(signals) | set(supplies)) - labels)
    extra = sorted(labels - set(signals) - set(supplies))
    report("gds labels", not lacking and not extra,
           f"LEF pins without a label: {' '.join(lacking[:5])}; labels that are no LEF pin: {' '.join(extra[:5])}"
           if lacking or extra else f"{len(labels)} pin labels in {CELL}, one for each LEF pin")

    compare("netlist", signals, read_verilog_ports(views / f"{CELL}.v"), f"{CELL}.v")
    compare("netlist with supplies", {**signals, **supplies}, read_verilog_ports(views / f"{CELL}.pg.v"),
            f"{CELL}.pg.v")

    # Every chain runs from its own scan_in bit to the same bit of scan_out, through scan flops of
    # the netlist, and no flop is on two chains
    chains = read_chains(views / f"{CELL}_scan_chains.txt")
    cells = read_instances(views / f"{CELL}.v")
    scan_inputs = sorted(pin for pin, direction in signals.items() if pin.startswith("scan_in[") and direction == "input")
    problems = []
    ends = sorted((scan_in, scan_out) for _, scan_in, scan_out, _, _ in chains)
    expected = sorted((pin, pin.replace("scan_in", "scan_out")) for pin in scan_inputs)
    if ends != expected or any(signals.get(scan_out) != "output" for _, scan_out in ends):
        problems.append(f"chain ends {' '.join(f'{a}>{b}' for a, b in ends[:3])} against the LEF's "
                        f"{len(scan_inputs)} scan_in pins and their scan_out outputs")
    miscounted = [chain for chain, _, _, count, flops in chains if count != len(flops)]
    if miscounted:
        problems.append(f"chains {' '.join(miscounted[:5])} list another number of flops than they give")
    flops = [flop for *_, members in chains for flop in members]
    absent = [flop for flop in flops if flop not in cells]
    if absent:
        problems.append(f"{len(absent)} flops not in {CELL}.v, such as {absent[0]}")
    plain = [flop for flop in flops if flop in cells and not SCAN_CELL.match(cells[flop])]
    if plain:
        problems.append(f"{len(plain)} chain members are no scan flops, such as {plain[0]} ({cells[plain[0]]})")
    twice = len(flops) - len(set(flops))
    if twice:
        problems.append(f"{twice} flops on more than one chain")
    report("scan chains", not problems,
           "; ".join(problems) or f"{len(chains)} chains of {len(flops)} scan flops, all in {CELL}.v")

    delays = {}
    for mode, paths in sorted(modes.items()):
        for corner, path in sorted(paths.items()):
            cell = liberty_cell(parse_liberty(path), path)
            pins, pg_pins = liberty_pins(cell)
            compare(f"liberty {path.name}", signals, pins, path.name)
            report(f"liberty {path.name} supplies", pg_pins == set(supplies),
                   f"pg_pin {' '.join(sorted(pg_pins))} against the LEF's {' '.join(sorted(supplies))}")
            clocks = related_clocks(cell, "ring_out")
            report(f"mode {path.name}", clocks == {RING_CLOCK[mode]},
                   f"ring_out is timed on {' '.join(sorted(map(str, clocks))) or 'no clock'}; "
                   f"the {mode} mode times it on {RING_CLOCK[mode]}")
            found = {pin: check_clocks(cell, pin) for pin in RESET_CLOCKS[mode]}
            wrong = [pin for pin, clocks in found.items() if clocks != RESET_CLOCKS[mode][pin]]
            report(f"resets {path.name}", not wrong,
                   "; ".join(f"{pin} has checks on {' '.join(sorted(map(str, found[pin]))) or 'no clock'}, "
                             f"the {mode} mode wants {' '.join(sorted(RESET_CLOCKS[mode][pin])) or 'none'}"
                             for pin in wrong)
                   or "; ".join(f"{pin} on {' '.join(sorted(clocks)) or 'no clock'}"
                                for pin, clocks in sorted(RESET_CLOCKS[mode].items())))
            delays.setdefault(mode, {})[corner] = clock_to_output(cell)

    # Each corner's model must be its own. A session with several corners loaded gives every model
    # the slow clock-to-output.
    outputs = sorted(pin for pin, direction in signals.items() if direction == "output")
    for mode, by_corner in sorted(delays.items()):
        unordered = [pin for pin in outputs
                     if not all(pin in by_corner[corner] for corner in CORNER_ORDER)
                     or not by_corner["slow"][pin] > by_corner["typ"][pin] > by_corner["fast"][pin]]
        report(f"corners {mode}", not unordered,
               f"clock-to-output not falling from slow to typ to fast at {' '.join(unordered[:5])}" if unordered else
               f"clock-to-output of {len(outputs)} outputs falls from slow to typ to fast, worst "
               + " ".join(f"{corner} {max(by_corner[corner].values()):.3f} ns" for corner in CORNER_ORDER))

    for corner in corners:
        compare(f"spef {corner}", signals, read_spef_ports(views / f"{CELL}_{corner}.spef"),
                f"{CELL}_{corner}.spef")

    for mode in ("func", "shift"):
        text = (views / f"{CELL}_{mode}.sdc").read_text()
        named_ports = {name for group in re.findall(r"get_ports \{([^}]*)\}", text) for name in group.split()}
        unknown = sorted(named_ports - set(signals))
        report(f"sdc {mode}", named_ports and not unknown,
               f"ports not in the LEF: {' '.join(unknown[:5])}" if unknown else f"{len(named_ports)} ports, all in the LEF")

    if not arguments.timer.is_file():
        report("timer", False, f"{arguments.timer} is missing")
        return 1
    timer_lef, timer_libraries, read = read_timer_log(arguments.timer)
    compare("timer lef", {**signals, **supplies}, {name: io for name, (io, _) in timer_lef.items()},
            "the layout tool's reading of the LEF")
    for path in libraries:
        if path.name not in read:
            report(f"timer {path.name}", False, f"no read line in {arguments.timer}")
            continue
        compare(f"timer {path.name}", signals, timer_libraries.get(path.name, {}), "the timer's reading")

    print(f"FAIL views: {len(failures)} checks failed" if failures else "PASS views")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
