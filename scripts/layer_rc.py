#!/usr/bin/env python3
"""Fit the per-layer wire values to extraction of the routed block, and judge the estimates they give."""

import argparse
import sys
import zlib
from pathlib import Path

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
VIAS = ["Via1", "Via2", "Via3", "Via4"]


def unescape(name):
    return name.replace("\\", "")


def read_spef(path):
    """Wire capacitance in fF (coupling counted as ground, as timing does), summed resistance in ohm, and the
    coupling and grounded capacitance in fF of each net."""
    scale = {"PF": 1e3, "FF": 1.0}
    names = {}
    nets = {}
    net = None
    section = None
    capacitance_unit = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                capacitance_unit = float(words[1]) * scale[words[2].upper()]
            elif words[0] == "*NAME_MAP":
                section = "names"
            elif words[0] == "*D_NET":
                net = unescape(names.get(words[1], words[1]))
                nets[net] = [float(words[2]) * capacitance_unit, 0.0, 0.0, 0.0]
                section = None
            elif words[0] == "*CAP":
                section = "capacitors"
            elif words[0] == "*RES":
                section = "resistors"
            elif words[0].startswith("*") and section != "names":
                section = None
            elif section == "names" and len(words) == 2 and words[0].startswith("*"):
                names[words[0]] = words[1]
            elif section == "names":
                section = None
            elif section == "resistors":
                nets[net][1] += float(words[3])
            elif section == "capacitors" and len(words) == 4:
                nets[net][2] += float(words[3]) * capacitance_unit
            elif section == "capacitors" and len(words) == 3:
                nets[net][3] += float(words[2]) * capacitance_unit
    if capacitance_unit is None or not nets:
        sys.exit(f"layer rc: {path} has no units or no nets")
    return nets


def read_routed_lengths(path):
    """Routed length in um by layer, and via count, of each net."""
    lines = Path(path).read_text().splitlines()
    header = lines[0].split()
    columns = [header.index(f"{layer}_wl") - 1 for layer in LAYERS]
    vias = header.index("#vias") - 1
    lengths = {}
    for line in lines[1:]:
        words = line.split()
        if words[0] != "drt:" or len(words) != len(header):
            sys.exit(f"layer rc: unreadable line in {path}: {line}")
        values = [float(value) for value in words[2:]]
        lengths[unescape(words[1])] = ([values[column - 1] for column in columns], values[vias - 1])
    return lengths


def read_estimator_lengths(path):
    """Length in um by layer of each net, as the global-route estimate counts it."""
    lines = [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]
    if lines[0].split("\t") != ["net"] + LAYERS:
        sys.exit(f"layer rc: {path} does not start with the columns net {' '.join(LAYERS)}")
    lengths = {}
    for line in lines[1:]:
        words = line.split("\t")
        if len(words) != len(LAYERS) + 1:
            sys.exit(f"layer rc: unreadable line in {path}: {line}")
        lengths[words[0]] = [float(value) for value in words[1:]]
    return lengths


def figures(error):
    return 100 * numpy.median(error), 100 * numpy.median(abs(error)), 100 * numpy.percentile(abs(error), 95)


def nelder_mead(objective, start, rounds=4000):
    """Plain Nelder-Mead search; the objective has five values and no gradient."""
    size = len(start)
    simplex = [start] + [start * (1 + 0.05 * numpy.eye(size)[index]) for index in range(size)]
    values = [objective(point) for point in simplex]
    for _ in range(rounds):
        order = numpy.argsort(values)
        simplex = [simplex[index] for index in order]
        values = [values[index] for index in order]
        centre = numpy.mean(simplex[:-1], axis=0)
        reflected = centre + (centre - simplex[-1])
        reflected_value = objective(reflected)
        if reflected_value < values[0]:
            expanded = centre + 2 * (centre - simplex[-1])
            expanded_value = objective(expanded)
            simplex[-1], values[-1] = (expanded, expanded_value) if expanded_value < reflected_value \
                else (reflected, reflected_value)
        elif reflected_value < values[-2]:
            simplex[-1], values[-1] = reflected, reflected_value
        else:
            contracted = centre + 0.5 * (simplex[-1] - centre)
            contracted_value = objective(contracted)
            if contracted_value < values[-1]:
                simplex[-1], values[-1] = contracted, contracted_value
            else:
                simplex = [simplex[0]] + [simplex[0] + 0.5 * (point - simplex[0]) for point in simplex[1:]]
                values = [objective(point) for point in simplex]
    return simplex[int(numpy.argmin(values))]


def fit(arguments):
    nets = read_spef(arguments.spef)
    routed = read_routed_lengths(arguments.routed_lengths)
    seen = read_estimator_lengths(arguments.estimator_lengths)
    names, rows, seen_rows, vias = [], [], [], []
    for name, (by_layer, via_count) in routed.items():
        if sum(by_layer) <= arguments.min_length or name not in nets or name not in seen:
            continue
        if nets[name][0] <= 0 or sum(seen[name]) <= 0:
            continue
        names.append(name)
        rows.append(by_layer)
        seen_rows.append(seen[name])
        vias.append(via_count)
    if len(rows) < 200:
        sys.exit(f"layer rc: only {len(rows)} nets over {arguments.min_length} um to fit")
    capacitance = numpy.array([nets[name][0] for name in names])
    resistance = numpy.array([nets[name][1] for name in names])
    seen_um = numpy.array(seen_rows)

    # Half of the nets, chosen by a hash of the name, are fitted; the other half judge the fit
    fitted_half = numpy.array([zlib.crc32(name.encode()) % 2 == 0 for name in names])
    judged_half = ~fitted_half

    # Least squares on the relative error, then the judged figures themselves: the 95th
    # percentile of the error's size, with the median's offset held within a fifth of its limit
    weight = 1.0 / capacitance[fitted_half]
    start = numpy.linalg.lstsq(seen_um[fitted_half] * weight[:, None], capacitance[fitted_half] * weight,
                               rcond=None)[0]

    def objective(values):
        error = (seen_um[fitted_half] @ values - capacitance[fitted_half]) / capacitance[fitted_half]
        offset = abs(numpy.median(error))
        return numpy.percentile(abs(error), 95) + 10 * max(0.0, offset - arguments.median_pct / 500)

    capacitance_per_um = nelder_mead(objective, start)
    if min(capacitance_per_um) <= 0:
        sys.exit(f"layer rc: the fit is not physical (fF/um {capacitance_per_um})")
    fitted_error = (seen_um[fitted_half] @ capacitance_per_um - capacitance[fitted_half]) / capacitance[fitted_half]
    judged_error = (seen_um[judged_half] @ capacitance_per_um - capacitance[judged_half]) / capacitance[judged_half]

    # Resistance by routed length and via count, which the estimate's layer choice follows closely
    routed_um = numpy.array(rows)
    with_vias = numpy.column_stack([routed_um, vias])
    weight = 1.0 / numpy.maximum(resistance, 1.0)
    resistance_fit = numpy.linalg.lstsq(with_vias * weight[:, None], resistance * weight, rcond=None)[0]
    if min(resistance_fit) <= 0:
        sys.exit(f"layer rc: the resistance fit is not physical (ohm {resistance_fit})")

    # The table is in the session's units, kohm and pF per um, with the via value per cut
    lines = [f"# Generated by scripts/layer_rc.py from OpenRCX extraction of {arguments.design}; do not edit",
             f"# Capacitance fitted to the global-route estimate's own lengths on {fitted_half.sum()} of "
             f"{len(names)} routed nets over {arguments.min_length:g} um",
             "# Wire capacitance error on the fitted nets: median %+.1f%%, median size %.1f%%, 95th percentile %.1f%%"
             % figures(fitted_error),
             "# and on the other %d nets: median %+.1f%%, median size %.1f%%, 95th percentile %.1f%%"
             % ((judged_half.sum(),) + figures(judged_error)),
             "# The top metals carry no signal, so they keep the technology's values"]
    for layer, capacitance_value, resistance_value in zip(LAYERS, capacitance_per_um, resistance_fit):
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance_value / 1e3:.5e} "
                     f"-capacitance {capacitance_value / 1e3:.5e}")
    for via in VIAS:
        lines.append(f"set_layer_rc -via {via} -resistance {resistance_fit[-1] / 1e3:.5e}")
    Path(arguments.table).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"layer rc: wrote {arguments.table}")


def read_nets(path, min_length):
    """Estimated and extracted wire capacitance of each net over the length, from the route stage's table."""
    lines = [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]
    if not lines or lines[0].split("\t") != ["net", "routed_um", "estimated_ff", "extracted_ff"]:
        sys.exit(f"layer rc: {path} has no header net, routed_um, estimated_ff, extracted_ff")
    estimated, extracted = [], []
    for line in lines[1:]:
        words = line.split("\t")
        if len(words) != 4:
            sys.exit(f"layer rc: unreadable line in {path}: {line}")
        if float(words[1]) <= min_length:
            continue
        estimated.append(float(words[2]))
        extracted.append(float(words[3]))
    if len(extracted) < 100 or min(extracted) <= 0:
        sys.exit(f"layer rc: {len(extracted)} nets over {min_length} um in {path}, too few or without extracted wire")
    return numpy.array(estimated), numpy.array(extracted)


def read_summary(path, keys):
    values = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 2:
            sys.exit(f"layer rc: unreadable line in {path}: {line}")
        values[words[0]] = words[1]
    missing = [key for key in keys if key not in values]
    if missing:
        sys.exit(f"layer rc: {path} has no {', '.join(missing)}")
    return {key: float(values[key]) for key in keys}


def pending_keys(path):
    keys = set()
    if Path(path).exists():
        for line in Path(path).read_text().splitlines():
            fields = line.split(None, 1)
            if fields and not fields[0].startswith("#"):
                keys.add(fields[0])
    return keys


def record(arguments):
    estimated, extracted = read_nets(arguments.nets, arguments.min_length)
    error = (estimated - extracted) / extracted
    median, median_size, high = figures(error)
    slack = read_summary(arguments.summary, ["global_wns_ns", "routed_wns_ns"])
    slack_gap = slack["global_wns_ns"] - slack["routed_wns_ns"]

    report = [f"# Generated by scripts/layer_rc.py from {arguments.nets} and {arguments.summary}",
              f"nets over {arguments.min_length:g} um: {len(extracted)}",
              f"wire capacitance at global route against extracted: median {median:+.1f}% (the table's offset, "
              f"not judged), median size {median_size:.1f}%, 95th percentile of the size {high:.1f}%",
              f"worst setup slack: global route {slack['global_wns_ns']:.3f} ns, extracted "
              f"{slack['routed_wns_ns']:.3f} ns, off by {slack_gap:+.3f} ns"]

    # Each figure on its own pending key, so that a listed miss covers that figure alone
    judged = [
        ("median", median_size <= arguments.median_pct,
         f"median size {median_size:.1f}%", f"over {arguments.median_pct:g}%"),
        ("p95", high <= arguments.high_pct,
         f"95th percentile {high:.1f}%", f"over {arguments.high_pct:g}%"),
        ("slack", abs(slack_gap) <= arguments.slack_ns,
         f"slack off by {abs(slack_gap):.3f} ns", f"over {arguments.slack_ns:g} ns"),
    ]
    pending = pending_keys(arguments.pending)
    misses, listed = [], []
    for name, held, figure, limit in judged:
        key = f"layer_rc_{name}{arguments.key_suffix}"
        if held:
            report.append(f"PASS layer-rc {name}: {figure}")
        elif key in pending:
            report.append(f"OPEN layer-rc {name}: {figure} {limit}, listed as {key} in {arguments.pending}")
            listed.append(f"{figure} {limit}")
        else:
            report.append(f"FAIL layer-rc {name}: {figure} {limit}, {key} not listed in {arguments.pending}")
            misses.append(f"{figure} {limit}")
    verdict = "FAIL" if misses else "OPEN" if listed else "PASS"
    report.append(f"{verdict} layer-rc: median size {median_size:.1f}% (limit {arguments.median_pct:g}%), "
                  f"95th percentile {high:.1f}% (limit {arguments.high_pct:g}%), worst setup slack off by "
                  f"{abs(slack_gap):.3f} ns (limit {arguments.slack_ns:g})"
                  + (f"; missed: {', '.join(misses)}" if misses else "")
                  + (f"; listed: {', '.join(listed)}" if listed else ""))
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if misses else 0


def placement(arguments):
    """The placement estimate beside the judged one, recorded and not judged."""
    lines = Path(arguments.nets).read_text().splitlines()
    estimated, extracted = [], []
    for line in lines[2:]:
        words = line.split("\t")
        if len(words) != 5:
            sys.exit(f"layer rc: unreadable line in {arguments.nets}: {line}")
        # The timer gives no estimate to a net that it holds constant (ties, scan_en, scan_mode)
        if float(words[1]) <= arguments.min_length or float(words[2]) == 0.0 or float(words[3]) <= 0.0:
            continue
        estimated.append(float(words[2]))
        extracted.append(float(words[3]))
    if len(extracted) < 100:
        sys.exit(f"layer rc: {len(extracted)} nets over {arguments.min_length} um in {arguments.nets}")
    error = (numpy.array(estimated) - numpy.array(extracted)) / numpy.array(extracted)
    line = ("placement estimate, for comparison: %d nets, median %+.1f%%, median size %.1f%%, "
            "95th percentile of the size %.1f%%" % ((len(extracted),) + figures(error)))
    Path(arguments.report).write_text(f"# Generated by scripts/layer_rc.py from {arguments.nets}\n{line}\n")
    print(line)
    return 0


def read_table(path):
    """Capacitance in fF/um of each signal layer, from a table of set_layer_rc lines in pF/um."""
    capacitance = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] != "set_layer_rc" or len(words) % 2 != 1:
            sys.exit(f"layer rc: unreadable line in {path}: {line}")
        options = dict(zip(words[1::2], words[2::2]))
        if "-layer" in options and "-capacitance" in options:
            capacitance[options["-layer"]] = float(options["-capacitance"]) * 1e3
    missing = [layer for layer in LAYERS if layer not in capacitance]
    if missing:
        sys.exit(f"layer rc: {path} gives no capacitance for {', '.join(missing)}")
    return numpy.array([capacitance[layer] for layer in LAYERS])


def read_cross_slacks(path, scenes):
    """Worst setup slack of each mode and corner, at global route and routed, from the timing runs' lines."""
    slacks = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 11 or words[:3] != ["layer", "rc", "cross:"] or words[6:9] != ["worst", "setup", "slack"] \
                or words[10] != "ns":
            sys.exit(f"layer rc: unreadable line in {path}: {line}")
        slacks[(words[3], words[4], words[5])] = float(words[9])
    missing = [f"{estimate} {scene}" for estimate in ("global", "routed") for scene in scenes
               if (estimate, *scene.split()) not in slacks]
    if missing:
        sys.exit(f"layer rc: {path} has no slack for {', '.join(missing)}")
    return slacks


def cross(arguments):
    """Another table's estimate at global route against the same extraction, on this level's nets."""
    per_um = read_table(arguments.table)
    seen = read_estimator_lengths(arguments.estimator_lengths)
    lines = [line for line in Path(arguments.nets).read_text().splitlines() if not line.startswith("#")]
    if not lines or lines[0].split("\t") != ["net", "routed_um", "estimated_ff", "extracted_ff"]:
        sys.exit(f"layer rc: {arguments.nets} has no header net, routed_um, estimated_ff, extracted_ff")
    estimated, extracted, missing = [], [], []
    for line in lines[1:]:
        words = line.split("\t")
        if len(words) != 4:
            sys.exit(f"layer rc: unreadable line in {arguments.nets}: {line}")
        if float(words[1]) <= arguments.min_length:
            continue
        if words[0] not in seen:
            missing.append(words[0])
            continue
        estimated.append(numpy.dot(seen[words[0]], per_um))
        extracted.append(float(words[3]))
    if missing:
        sys.exit(f"layer rc: {len(missing)} nets of {arguments.nets} have no lengths in {arguments.estimator_lengths}, "
                 f"such as {missing[0]}")
    estimated, extracted = numpy.array(estimated), numpy.array(extracted)
    if len(extracted) < 100 or min(extracted) <= 0 or min(estimated) <= 0:
        sys.exit(f"layer rc: {len(extracted)} nets over {arguments.min_length} um, too few or with no wire")
    median, median_size, high = figures((estimated - extracted) / extracted)

    # Both sides timed here, one mode and corner a session, and the routed side must be the route stage's own
    slacks = read_cross_slacks(arguments.slacks, arguments.scenes)
    worst = {estimate: min((slacks[(estimate, *scene.split())], scene) for scene in arguments.scenes)
             for estimate in ("global", "routed")}
    gap = worst["global"][0] - worst["routed"][0]
    own = read_summary(arguments.summary, ["routed_wns_ns", "rc_cap_bias_median_pct", "rc_cap_error_median_pct",
                                           "rc_cap_error_p95_pct", "rc_wns_error_ns"])
    if abs(worst["routed"][0] - own["routed_wns_ns"]) > arguments.routed_tolerance_ns:
        sys.exit(f"layer rc: the routed worst setup slack here is {worst['routed'][0]:.3f} ns and the route stage's "
                 f"{own['routed_wns_ns']:.3f} ns, so these runs do not time the layout as the route stage did")

    report = [f"# Generated by scripts/layer_rc.py from {arguments.estimator_lengths}, {arguments.nets} and "
              f"{arguments.slacks}",
              f"layer table {arguments.table} on {arguments.design}",
              f"nets over {arguments.min_length:g} um: {len(extracted)}",
              f"wire capacitance at global route against extracted: median {median:+.1f}%, "
              f"median size {median_size:.1f}%, 95th percentile of the size {high:.1f}%",
              f"worst setup slack: global route {worst['global'][0]:.3f} ns ({worst['global'][1]}), extracted "
              f"{worst['routed'][0]:.3f} ns ({worst['routed'][1]}), off by {gap:+.3f} ns",
              "by mode and corner, global route against extracted: " + ", ".join(
                  f"{scene} {slacks[('global', *scene.split())]:.3f}/{slacks[('routed', *scene.split())]:.3f}"
                  for scene in arguments.scenes),
              f"the level's own table in the route stage: median {own['rc_cap_bias_median_pct']:+.1f}%, "
              f"median size {own['rc_cap_error_median_pct']:.1f}%, 95th percentile of the size "
              f"{own['rc_cap_error_p95_pct']:.1f}%, worst setup slack off by "
              f"{own['rc_wns_error_ns']:+.3f} ns"]
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    fitting = commands.add_parser("fit", help="write the table of layer values")
    fitting.add_argument("--spef", required=True)
    fitting.add_argument("--routed-lengths", required=True)
    fitting.add_argument("--estimator-lengths", required=True)
    fitting.add_argument("--design", required=True, help="the database named in the table's first line")
    fitting.add_argument("--table", required=True)
    fitting.add_argument("--min-length", type=float, default=50.0)
    fitting.add_argument("--median-pct", type=float, required=True)
    recording = commands.add_parser("record", help="judge the global-route estimate against extraction")
    recording.add_argument("--nets", required=True)
    recording.add_argument("--summary", required=True)
    recording.add_argument("--report", required=True)
    recording.add_argument("--min-length", type=float, default=50.0)
    recording.add_argument("--median-pct", type=float, required=True)
    recording.add_argument("--high-pct", type=float, required=True)
    recording.add_argument("--slack-ns", type=float, required=True)
    recording.add_argument("--pending", default="signoff/pending")
    recording.add_argument("--key-suffix", default="", help="the level's ending of its pending keys")
    placed = commands.add_parser("placement", help="record the placement estimate against extraction")
    placed.add_argument("--nets", required=True)
    placed.add_argument("--report", required=True)
    placed.add_argument("--min-length", type=float, default=50.0)
    crossed = commands.add_parser("cross", help="record another table's estimate against this level's extraction")
    crossed.add_argument("--table", required=True)
    crossed.add_argument("--estimator-lengths", required=True)
    crossed.add_argument("--nets", required=True)
    crossed.add_argument("--slacks", required=True)
    crossed.add_argument("--summary", required=True)
    crossed.add_argument("--design", required=True, help="the layout named in the report")
    crossed.add_argument("--report", required=True)
    crossed.add_argument("--scenes", nargs="+", required=True, help="'MODE CORNER' of each timing run")
    crossed.add_argument("--min-length", type=float, default=50.0)
    crossed.add_argument("--routed-tolerance-ns", type=float, default=0.005)
    arguments = parser.parse_args()
    try:
        if arguments.command == "fit":
            fit(arguments)
            return 0
        if arguments.command == "cross":
            return cross(arguments)
        return record(arguments) if arguments.command == "record" else placement(arguments)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL layer-rc: {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
