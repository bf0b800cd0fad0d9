#!/usr/bin/env python3
"""The worst setup path of each mode at the slow corner and the worst hold path at the fast corner, with where
their delay goes, from the sign-off run's full path reports."""

import argparse
import collections
import re
import sys
from pathlib import Path

NUMBER = r"(-?\d+\.\d+)"
DRIVER = re.compile(rf"^\s+(\d+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+([v^])\s+(\S+)\s+\((.+)\)$")
INPUT_PIN = re.compile(rf"^\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+([v^])\s+(\S+)\s+\((.+)\)$")
LABELLED = re.compile(rf"^\s+{NUMBER}\s+{NUMBER}\s+(?:[v^]\s+)?(.+?)\s*$")
TOTAL = re.compile(rf"^\s+{NUMBER}\s+(data arrival time|data required time)$")
SLACK = re.compile(rf"^\s+{NUMBER}\s+slack \((MET|VIOLATED)\)$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
CHECKS = {"library setup time": "setup", "library hold time": "hold", "library recovery time": "recovery",
          "library removal time": "removal", "clock gating setup time": "clock gating setup",
          "clock gating hold time": "clock gating hold", "output external delay": "output"}
LABELS = {"clock source latency", "clock network delay (propagated)", "input external delay", "clock uncertainty",
          "clock reconvergence pessimism", "max_delay", "min_delay"} | set(CHECKS)

# Times are printed to 4 digits, so sums of rounded steps may miss their total by this much a step
ROUNDING = 0.0001

# An Elmore delay off by more than this from a wire that the report does show means a misread net
WIRE_TOLERANCE_NS = 0.01
WIRE_TOLERANCE_SHARE = 0.5


class Unreadable(Exception):
    pass


class Point:
    def __init__(self, kind, name, delay, time, cell="", fanout=None):
        self.kind, self.name, self.delay, self.time, self.cell, self.fanout = kind, name, delay, time, cell, fanout


def read_point(line, number):
    match = DRIVER.match(line)
    if match:
        fanout, _, _, delay, time, _, pin, cell = match.groups()
        return Point("driver", pin, float(delay), float(time), cell, int(fanout))
    match = INPUT_PIN.match(line)
    if match:
        _, delay, time, _, pin, cell = match.groups()
        return Point("input", pin, float(delay), float(time), cell)
    match = LABELLED.match(line)
    if match and (match.group(3) in LABELS or CLOCK_EDGE.match(match.group(3))):
        delay, time, label = match.groups()
        return Point("label", label, float(delay), float(time))
    raise Unreadable(f"line {number}: {line.strip()}")


def read_paths(path):
    """Every path of a report, with its header, arrival points, required points and slack."""
    lines = path.read_text().splitlines()
    paths = []
    index = 0

    def take(pattern, what):
        nonlocal index
        if index >= len(lines):
            raise Unreadable(f"ends before {what}")
        match = re.match(pattern, lines[index])
        if not match:
            raise Unreadable(f"line {index + 1}: {lines[index].strip()} (expected {what})")
        index += 1
        return match

    def described(label):
        nonlocal index
        match = take(rf"^{label}: (\S+)(?: \((.+)\))?$", label)
        name, description = match.groups()
        if description is None and index < len(lines) and re.match(r"^\s+\((.+)\)$", lines[index]):
            description = lines[index].strip()[1:-1]
            index += 1
        return name, description or ""

    while index < len(lines):
        if not lines[index].strip():
            index += 1
            continue
        entry = {"line": index + 1}
        entry["start"], entry["start_kind"] = described("Startpoint")
        entry["end"], entry["end_kind"] = described("Endpoint")
        entry["group"] = take(r"^Path Group: (.+)$", "the path group").group(1)
        entry["type"] = take(r"^Path Type: (max|min)$", "the path type").group(1)
        take(r"^$", "a blank line")
        take(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$", "the column heads")
        take(r"^-+$", "a rule")
        for section, total in (("arrival", "data arrival time"), ("required", "data required time")):
            points = []
            while True:
                if index >= len(lines):
                    raise Unreadable(f"the path at line {entry['line']} ends before its {total}")
                line = lines[index]
                index += 1
                match = TOTAL.match(line)
                if match and match.group(2) == total:
                    entry[section] = float(match.group(1))
                    break
                if not line.strip() and section == "required" and not points:
                    continue
                points.append(read_point(line, index))
            entry[section + "_points"] = points
        take(r"^-+$", "a rule")
        required = float(take(rf"^\s+{NUMBER}\s+data required time$", "the data required time").group(1))
        arrival = float(take(rf"^\s+{NUMBER}\s+data arrival time$", "the data arrival time").group(1))
        take(r"^-+$", "a rule")
        slack, verdict = take(SLACK.pattern, "the slack").groups()
        entry["slack"], entry["verdict"] = float(slack), verdict
        if abs(abs(required) - entry["required"]) > ROUNDING or abs(abs(arrival) - entry["arrival"]) > ROUNDING:
            raise Unreadable(f"the path at line {entry['line']} lists other totals under its slack")
        paths.append(analyse(entry))
    return paths


def analyse(entry):
    """Launch latency, data path, capture latency and the capture side's terms, each checked against the totals."""
    where = f"the path at line {entry['line']}"
    arrival = entry["arrival_points"]
    edges = [point for point in arrival if point.kind == "label" and CLOCK_EDGE.match(point.name)]
    entry["launch_clock"] = CLOCK_EDGE.match(edges[0].name).groups() if edges else None
    launch_edge = edges[0].time if edges else 0.0

    # The data path starts after the input delay, or at the start register's clock pin
    external = [number for number, point in enumerate(arrival) if point.name == "input external delay"]
    pins = [number for number, point in enumerate(arrival)
            if point.kind == "input" and point.name.startswith(entry["start"] + "/")]
    if external:
        first = external[0]
        clock_pins = [point for point in arrival[:first] if point.kind != "label"]
        entry["launch_latency"] = clock_pins[-1].time - launch_edge if clock_pins else 0.0
        entry["input_delay"] = arrival[first].delay
        data_start = arrival[first].time
    elif pins:
        first = pins[0]
        entry["launch_latency"] = arrival[first].time - launch_edge
        entry["input_delay"] = None
        data_start = arrival[first].time
    else:
        raise Unreadable(f"{where} shows neither an input delay nor the clock pin of {entry['start']}")
    data = arrival[first + 1:]
    if not data or any(point.kind == "label" for point in data):
        raise Unreadable(f"{where} has no data path or a label inside it")
    entry["data"] = entry["arrival"] - data_start
    entry["data_points"] = data
    entry["cells"] = [point for point in data if point.kind == "driver"]
    entry["wires"] = [point for point in data if point.kind == "input"]
    entry["endpoint_pin"] = data[-1].name
    steps = sum(point.delay for point in data)
    if abs(steps - entry["data"]) > ROUNDING * (len(data) + 1):
        raise Unreadable(f"{where}: its data path steps add up to {steps:.4f}, not {entry['data']:.4f}")

    # Capture side: the edge or the path delay limit, the clock's latency and the check's terms
    required = entry["required_points"]
    if not required or required[0].kind != "label":
        raise Unreadable(f"{where} has no capture edge")
    head = required[0]
    entry["capture_clock"] = CLOCK_EDGE.match(head.name).groups() if CLOCK_EDGE.match(head.name) else None
    entry["limit"] = head.name if head.name in ("max_delay", "min_delay") else None
    if entry["capture_clock"] is None and entry["limit"] is None:
        raise Unreadable(f"{where} starts its required time with {head.name}")
    capture_pins = [point for point in required if point.kind != "label"]
    entry["capture_latency"] = capture_pins[-1].time - head.time if capture_pins else 0.0
    terms = {}
    for point in required[1:]:
        if point.kind == "label" and point.name not in ("clock source latency", "clock network delay (propagated)"):
            if point.name in terms or (point.name not in CHECKS and point.name not in
                                       ("clock uncertainty", "clock reconvergence pessimism")):
                raise Unreadable(f"{where} has {point.name} in its required time")
            terms[point.name] = point.delay
    checks = [name for name in terms if name in CHECKS]
    if len(checks) != 1:
        raise Unreadable(f"{where} names {len(checks)} checks in its required time")
    entry["check"] = CHECKS[checks[0]]
    entry["check_time"] = terms[checks[0]]
    entry["uncertainty"] = terms.get("clock uncertainty")
    entry["pessimism"] = terms.get("clock reconvergence pessimism")
    rebuilt = head.time + entry["capture_latency"] + sum(terms.values())
    if abs(rebuilt - entry["required"]) > ROUNDING * (len(terms) + 2):
        raise Unreadable(f"{where}: its required time adds up to {rebuilt:.4f}, not {entry['required']:.4f}")
    rebuilt = launch_edge + entry["launch_latency"] + (entry["input_delay"] or 0.0) + entry["data"]
    if abs(rebuilt - entry["arrival"]) > 2 * ROUNDING:
        raise Unreadable(f"{where}: its arrival adds up to {rebuilt:.4f}, not {entry['arrival']:.4f}")
    margin = entry["required"] - entry["arrival"] if entry["type"] == "max" else entry["arrival"] - entry["required"]
    if abs(margin - entry["slack"]) > 2 * ROUNDING:
        raise Unreadable(f"{where}: required and arrival give a slack of {margin:.4f}, not {entry['slack']:.4f}")
    return entry


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def read_pin_capacitances(files):
    """Input capacitance in pF of each cell's pins, a bus's own value standing for its bits."""
    capacitances = {}
    for file in files:
        cell = pin = None
        scale = 1.0
        for line in Path(file).read_text().splitlines():
            text = line.strip()
            match = re.match(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(pf|ff)\s*\)", text, re.IGNORECASE)
            if match:
                scale = float(match.group(1)) * (1.0 if match.group(2).lower() == "pf" else 1e-3)
                continue
            match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r"(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"capacitance\s*:\s*([0-9.eE+-]+)", text)
            if match and cell and pin:
                capacitances[(cell, pin)] = float(match.group(1)) * scale
    if not capacitances:
        raise Unreadable(f"no pin capacitance in {' '.join(map(str, files))}")
    return capacitances


def read_parasitics(spef, drivers, instances):
    """The RC network of each net that one of the driver pins drives, by that pin's name."""
    units = {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}
    ids, nets = {}, {}
    capacitance_unit = resistance_unit = None
    in_map = False
    with open(spef) as lines:
        for line in lines:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                words = line.split()
                value = float(words[1]) * units[words[2].upper()]
                if line.startswith("*C_UNIT"):
                    capacitance_unit = value
                else:
                    resistance_unit = value
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                pins, driver = {}, None
                section = "*END"
                for line in lines:
                    words = line.split()
                    if words[:1] in (["*CAP"], ["*RES"], ["*END"]):
                        section = words[0]
                        break
                    if words[:1] == ["*I"]:
                        number, pin = words[1].rsplit(":", 1)
                        name = f"{ids[number]}/{pin}" if number in ids else None
                        cell = words[words.index("*D") + 1] if "*D" in words else None
                        if words[2] == "O":
                            driver = (words[1], name)
                        else:
                            pins[words[1]] = (name, cell, pin)
                    elif words[:1] == ["*P"]:
                        if words[2] == "I":
                            driver = (words[1], words[1])
                        else:
                            pins[words[1]] = (words[1], None, None)
                wanted = driver is not None and driver[1] in drivers
                capacitors, resistors = collections.defaultdict(float), []
                resistances = section == "*RES"
                for line in lines if section != "*END" else ():
                    if line.startswith("*END"):
                        break
                    if not wanted:
                        continue
                    words = line.split()
                    if line.startswith("*RES"):
                        resistances = True
                    elif len(words) == 4 and resistances:
                        resistors.append((words[1], words[2], float(words[3]) * resistance_unit))
                    elif len(words) in (3, 4) and not resistances:
                        # Coupling counts as ground, at this net's own node
                        capacitors[words[1]] += float(words[-1]) * capacitance_unit
                    elif words:
                        raise Unreadable(f"{spef}: unreadable line {line.strip()}")
                if wanted:
                    nets[driver[1]] = (driver[0], pins, capacitors, resistors)
            elif in_map:
                words = line.split()
                if len(words) == 2 and words[0].startswith("*") and words[1].replace("\\", "") in instances:
                    ids[words[0]] = words[1].replace("\\", "")
    if capacitance_unit is None or resistance_unit is None:
        raise Unreadable(f"{spef} gives no units")
    missing = sorted(set(drivers) - set(nets))
    if missing:
        raise Unreadable(f"{spef} has no net driven by {missing[0]}")
    return nets


def elmore_delays(net, pin_capacitances):
    """Elmore delay in ns from the driver to each named pin, with the pins' own capacitance at their nodes."""
    root, pins, capacitors, resistors = net
    neighbours = collections.defaultdict(list)
    for one, other, resistance in resistors:
        neighbours[one].append((other, resistance))
        neighbours[other].append((one, resistance))
    load = dict(capacitors)
    for node, (_, cell, pin) in pins.items():
        if cell is not None:
            capacitance = pin_capacitances.get((cell, pin), pin_capacitances.get((cell, re.sub(r"\[\d+\]$", "", pin))))
            if capacitance is None:
                raise Unreadable(f"no input capacitance for {cell} pin {pin}")
            load[node] = load.get(node, 0.0) + capacitance

    # A resistor that closes a loop is left out, as the tree reaches every node without it
    order, parent = [root], {root: (None, 0.0)}
    for node in order:
        for other, resistance in neighbours[node]:
            if other not in parent:
                parent[other] = (node, resistance)
                order.append(other)
    downstream = {node: load.get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        downstream[parent[node][0]] += downstream[node]
    delay = {root: 0.0}
    for node in order[1:]:
        above, resistance = parent[node]
        delay[node] = delay[above] + resistance * downstream[node]
    return {name: 1e-3 * delay[node] for node, (name, _, _) in pins.items() if name and node in delay}


def read_net_derates(sdc):
    """Early and late derate of net delays across the design, from the constraints as read."""
    derates, by_nets = {"early": 1.0, "late": 1.0}, set()
    for line in Path(sdc).read_text().splitlines():
        words = line.split()
        if words[:1] != ["set_timing_derate"] or not re.fullmatch(r"[0-9.]+", words[-1]):
            continue
        # Derates of cells, of clock paths alone or of named objects do not reach these wires
        options = set(words[1:-1])
        if not options <= {"-early", "-late", "-net_delay", "-data", "-clock"}:
            continue
        if "-clock" in options and "-data" not in options:
            continue
        for side in [side for side in ("early", "late") if f"-{side}" in options] or ["early", "late"]:
            if "-net_delay" in options or side not in by_nets:
                derates[side] = float(words[-1])
                if "-net_delay" in options:
                    by_nets.add(side)
    return derates


def estimate_wires(paths, spef, pin_capacitances):
    """The wire into each data path stage by its Elmore delay, derated, and the same for every input pin that the
    report shows after a driver, which checks the estimate."""
    drivers, instances = set(), set()
    for path in paths:
        points = [point for point in path["arrival_points"] + path["required_points"] if point.kind != "label"]
        for before, after in zip(points, points[1:]):
            if before.kind == "driver":
                drivers.add(before.name)
                instances.update(filter(None, (instance_of(before.name), instance_of(after.name))))
    nets = read_parasitics(spef, drivers, instances)
    delays = {}

    def wire(path, driver, chosen, pin=None, instance=None):
        if driver.name not in delays:
            delays[driver.name] = elmore_delays(nets[driver.name], pin_capacitances)
        found = [value for name, value in delays[driver.name].items()
                 if name == pin or (instance is not None and instance_of(name) == instance)]
        if not found:
            raise Unreadable(f"the net of {driver.name} reaches no pin of {pin or instance}")
        return chosen(found) * path["derate"]

    for path in paths:
        chosen = max if path["type"] == "max" else min
        data = path["data_points"]
        path["folded"] = {}
        for before, after in zip(data, data[1:]):
            if before.kind == "driver" and after.kind == "driver":
                path["folded"][after.name] = wire(path, before, chosen, instance=instance_of(after.name))
        path["checked"] = []
        points = [point for point in path["arrival_points"] + path["required_points"] if point.kind != "label"]
        for before, after in zip(points, points[1:]):
            if before.kind == "driver" and after.kind == "input":
                estimate = wire(path, before, chosen, pin=after.name)
                path["checked"].append((after.name, after.delay, estimate))
                if abs(estimate - after.delay) > WIRE_TOLERANCE_NS + WIRE_TOLERANCE_SHARE * after.delay:
                    raise Unreadable(f"the Elmore delay of {before.name} to {after.name} is {estimate:.4f}, "
                                     f"and the report gives {after.delay:.4f}")


def clock_name(clock):
    return f"{clock[0]} {clock[1]}" if clock else "no clock"


def describe(side, mode, corner, path):
    reported_wires = sum(point.delay for point in path["wires"])
    folded = sum(path["folded"].values())
    cell_time = path["data"] - folded - reported_wires
    largest = sorted(path["cells"], key=lambda point: -point.delay)[:3]
    capture = (f"capture clock latency {path['capture_latency']:.4f}" if path["capture_clock"]
               else f"no capture clock ({path['limit']} {path['required_points'][0].time:.4f})")
    terms = [f"{path['check']} time {path['check_time']:+.4f}"]
    if path["uncertainty"] is not None:
        terms.append(f"uncertainty {path['uncertainty']:+.4f}")
    if path["pessimism"] is not None:
        terms.append(f"CRPR {path['pessimism']:+.4f}")
    launch = f"launch clock latency {path['launch_latency']:.4f}"
    if path["input_delay"] is not None:
        launch += f", input delay {path['input_delay']:.4f}"
    pins = len(path["wires"])
    return [f"{side} {mode} {corner}: slack {path['slack']:.4f} ns ({path['verdict']}), {path['check']} check, "
            f"path group {path['group']}",
            f"  from {path['start']} ({clock_name(path['launch_clock'])}) to {path['endpoint_pin']} "
            f"({clock_name(path['capture_clock'])})",
            f"  {launch}; data path {path['data']:.4f} in {len(path['cells'])} stages = cells {cell_time:.4f} + wires "
            f"{folded + reported_wires:.4f} ({folded:.4f} estimated into the stages, {reported_wires:.4f} reported at "
            f"{pins} input pin{'' if pins == 1 else 's'})",
            f"  {capture}; " + ", ".join(terms) + f" (required {path['required']:.4f}, arrival {path['arrival']:.4f})",
            "  largest stages: " + ", ".join(f"{point.name} ({point.cell}) {point.delay:.4f}" + (
                f" of which wire {path['folded'][point.name]:.4f}" if point.name in path["folded"] else "")
                for point in largest)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", required=True, help="the sign-off run's timing folder")
    parser.add_argument("--parasitics", required=True, help="the sign-off run's parasitics folder")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--slow-corner", required=True)
    parser.add_argument("--fast-corner", required=True)
    parser.add_argument("--slow-liberty", nargs="+", required=True, help="for the pins' input capacitance")
    parser.add_argument("--fast-liberty", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    output = Path(arguments.output)
    output.unlink(missing_ok=True)
    timing = Path(arguments.timing)

    lines = [f"# Generated by scripts/worst_paths.py from {timing} and {arguments.parasitics}",
             "# Times in ns; each check's terms are signed as they enter the required time"]
    checked, folded_any = [], False
    for side, corner, report, liberty in (("setup", arguments.slow_corner, "setup.rpt", arguments.slow_liberty),
                                          ("hold", arguments.fast_corner, "hold.rpt", arguments.fast_liberty)):
        worst = {}
        try:
            for mode in arguments.modes:
                path = timing / mode / corner / report
                sdc = timing / mode / corner / "effective.sdc"
                for needed in (path, sdc):
                    if not needed.is_file():
                        raise Unreadable(f"{needed} is missing")
                try:
                    paths = read_paths(path)
                except Unreadable as error:
                    raise Unreadable(f"{path}: {error}")
                if not paths:
                    raise Unreadable(f"{path} holds no path")
                expected = "max" if side == "setup" else "min"
                if any(entry["type"] != expected for entry in paths):
                    raise Unreadable(f"{path} holds a path that is not of type {expected}")
                worst[mode] = min(paths, key=lambda entry: entry["slack"])
                worst[mode]["derate"] = read_net_derates(sdc)["late" if side == "setup" else "early"]
            spef = Path(arguments.parasitics) / f"{corner}.spef"
            if not spef.is_file():
                raise Unreadable(f"{spef} is missing")
            estimate_wires(list(worst.values()), spef, read_pin_capacitances(liberty))
        except (Unreadable, ValueError, OSError) as error:
            print(f"FAIL worst-paths: {error}")
            return 1
        for mode, path in worst.items():
            lines += describe(side, mode, corner, path)
            checked += path["checked"]
            folded_any |= bool(path["folded"])

    if folded_any:
        lines.append("# The reports list no input pin inside the data path, so each stage's delay there holds the wire "
                     "into it. That wire is estimated by its Elmore delay on the sign-off extraction, derated as the "
                     "constraints derate nets, and taken off the stage's delay to give the cells' share. Elmore delay "
                     "bounds an RC tree's delay from above, so long wires come out high.")
    if checked:
        miss = max(checked, key=lambda entry: abs(entry[2] - entry[1]))
        lines.append(f"# On the {len(checked)} wires that the reports show in these paths, the estimate is off by at "
                     f"most {abs(miss[2] - miss[1]):.4f} ns ({miss[0]}: {miss[2]:.4f} against {miss[1]:.4f}).")
    output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
