#!/usr/bin/env python3
"""The worst setup path of each mode at the slow corner and the worst hold path at the fast corner, with where
their delay goes, from the sign-off run's full path reports."""

import argparse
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


def clock_name(clock):
    return f"{clock[0]} {clock[1]}" if clock else "no clock"


def describe(side, mode, corner, path):
    cell_time = sum(point.delay for point in path["cells"])
    wire_time = sum(point.delay for point in path["wires"])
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
    lines = [f"{side} {mode} {corner}: slack {path['slack']:.4f} ns ({path['verdict']}), {path['check']} check, "
             f"path group {path['group']}",
             f"  from {path['start']} ({clock_name(path['launch_clock'])}) to {path['endpoint_pin']} "
             f"({clock_name(path['capture_clock'])})",
             f"  {launch}; data path {path['data']:.4f} = cells {cell_time:.4f} in {len(path['cells'])} stages"
             f" + wires {wire_time:.4f} at {len(path['wires'])} input pin{'' if len(path['wires']) == 1 else 's'}",
             f"  {capture}; " + ", ".join(terms) + f" (required {path['required']:.4f}, arrival {path['arrival']:.4f})",
             "  largest stages: " + ", ".join(f"{point.name} ({point.cell}) {point.delay:.4f}" for point in largest)]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", required=True, help="the sign-off run's timing folder")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--slow-corner", required=True)
    parser.add_argument("--fast-corner", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    output = Path(arguments.output)
    output.unlink(missing_ok=True)
    timing = Path(arguments.timing)

    lines = [f"# Generated by scripts/worst_paths.py from {timing}", "# Times in ns; each check's terms are signed as "
             "they enter the required time"]
    folded = False
    for side, corner, report in (("setup", arguments.slow_corner, "setup.rpt"),
                                 ("hold", arguments.fast_corner, "hold.rpt")):
        for mode in arguments.modes:
            path = timing / mode / corner / report
            if not path.is_file():
                print(f"FAIL worst-paths: {path} is missing")
                return 1
            try:
                paths = read_paths(path)
            except (Unreadable, ValueError) as error:
                print(f"FAIL worst-paths: {path}: {error}")
                return 1
            if not paths:
                print(f"FAIL worst-paths: {path} holds no path")
                return 1
            expected = "max" if side == "setup" else "min"
            if any(entry["type"] != expected for entry in paths):
                print(f"FAIL worst-paths: {path} holds a path that is not of type {expected}")
                return 1
            worst = min(paths, key=lambda entry: entry["slack"])
            folded |= len(worst["wires"]) <= 1 and len(worst["cells"]) > 1
            lines += describe(side, mode, corner, worst)
    if folded:
        lines.append("# The reports show no input pin inside the data path, so each stage's delay holds the wire "
                     "that drives its input, and the wires counted apart are those to the endpoint.")
    output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
