#!/usr/bin/env python3
"""Judge the timing of a filled layout from the endpoint and limit tables of scripts/fill_timing.tcl."""

import argparse
import math
import pathlib
import sys

EXTRACTIONS = ("none", "grounded")
CHECKS = ("slew", "capacitance")
UNITS = {"slew": "ns", "capacitance": "pF"}


class Refused(Exception):
    pass


def read_table(path):
    if not path.is_file():
        raise Refused(f"{path} is missing")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3:
            raise Refused(f"{path} line {number}: expected endpoint, setup and hold, got {line!r}")
        try:
            values = [None if field == "-" else float(field) for field in fields[1:]]
        except ValueError:
            raise Refused(f"{path} line {number}: unreadable slack in {line!r}") from None
        if any(value is not None and not math.isfinite(value) for value in values):
            raise Refused(f"{path} line {number}: slack is not a number in {line!r}")
        if fields[0] in slacks:
            raise Refused(f"{path} line {number}: {fields[0]} is listed twice")
        slacks[fields[0]] = values
    if not slacks:
        raise Refused(f"{path} holds no endpoint")
    return slacks


def read_limits(path):
    """{check: {pin: (net, limit, value, slack)}} from the timer's slew and capacitance checks."""
    if not path.is_file():
        raise Refused(f"{path} is missing")
    pins = {check: {} for check in CHECKS}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6 or fields[0] not in CHECKS:
            raise Refused(f"{path} line {number}: expected check, pin, net, limit, value and slack, got {line!r}")
        try:
            limit, value, slack = (float(field) for field in fields[3:])
        except ValueError:
            raise Refused(f"{path} line {number}: unreadable figure in {line!r}") from None
        if not all(math.isfinite(figure) for figure in (limit, value, slack)) or abs(limit - value - slack) > 2e-5:
            raise Refused(f"{path} line {number}: limit, value and slack do not agree in {line!r}")
        if fields[1] in pins[fields[0]]:
            raise Refused(f"{path} line {number}: {fields[1]} has two {fields[0]} checks")
        pins[fields[0]][fields[1]] = (fields[2], limit, value, slack)
    for check in CHECKS:
        if not pins[check]:
            raise Refused(f"{path} holds no {check} check")
    return pins


def quantile(values, share):
    return values[int(share * (len(values) - 1))]


def judge_limits(folder, modes, corners):
    """Worst slew and capacitance slack of each session, the violators with grounded fill, and the
    fill's gain in each checked figure at every pin."""
    rows = []
    violators = []
    gains = {check: [] for check in CHECKS}
    largest = {check: None for check in CHECKS}
    counts = {check: 0 for check in CHECKS}
    for mode in modes:
        for corner in corners:
            tables = {name: read_limits(folder / f"{mode}_{corner}_{name}.limits.tsv") for name in EXTRACTIONS}
            row = {"mode": mode, "corner": corner}
            for check in CHECKS:
                without, grounded = (tables[name][check] for name in EXTRACTIONS)
                if without.keys() != grounded.keys():
                    missing = sorted(without.keys() ^ grounded.keys())
                    raise Refused(f"{mode} at {corner}: the two extractions check the {check} of other pins, such as {missing[0]}")
                row[check] = tuple(min(entry[3] for entry in table.values()) for table in (without, grounded))
                counts[check] += len(grounded)
                for pin, (net, limit, value, slack) in grounded.items():
                    if slack < 0:
                        violators.append((slack, check, mode, corner, pin, net, value, limit))
                    before = without[pin][2]
                    if before > 0:
                        gain = value / before - 1
                        gains[check].append(gain)
                        if largest[check] is None or gain > largest[check][0]:
                            largest[check] = (gain, pin, net, mode, corner)
            rows.append(row)
    for check in CHECKS:
        if not gains[check]:
            raise Refused(f"no pin has a {check} figure above 0 without fill")
        gains[check].sort()
    return rows, sorted(violators), gains, largest, counts


def worst(values):
    found = [value for value in values if value is not None]
    return min(found) if found else None


def judge(folder, modes, corners):
    rows = []
    ranked = {"setup": [], "hold": []}
    checks = failing = 0
    for mode in modes:
        for corner in corners:
            tables = {name: read_table(folder / f"{mode}_{corner}_{name}.tsv") for name in EXTRACTIONS}
            without, grounded = (tables[name] for name in EXTRACTIONS)
            if without.keys() != grounded.keys():
                missing = sorted(without.keys() ^ grounded.keys())
                raise Refused(f"{mode} at {corner}: the two extractions time other endpoints, such as {missing[0]}")
            row = {"mode": mode, "corner": corner}
            for index, check in enumerate(("setup", "hold")):
                judged = []
                for endpoint, values in without.items():
                    pair = (values[index], grounded[endpoint][index])
                    if (pair[0] is None) != (pair[1] is None):
                        raise Refused(f"{mode} at {corner}: {endpoint} has a {check} check in one extraction only")
                    if pair[0] is None:
                        continue
                    slack = min(pair)
                    judged.append(slack)
                    ranked[check].append((slack, mode, corner, endpoint, *pair))
                    checks += 1
                    failing += slack < 0
                row[check] = (worst(values[index] for values in without.values()),
                              worst(values[index] for values in grounded.values()), worst(judged))
            rows.append(row)
    return rows, ranked, checks, failing


def slack_text(value):
    return "none" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", type=pathlib.Path, required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--report", type=pathlib.Path, required=True)
    parser.add_argument("--listed", type=int, default=10)
    parser.add_argument("--listed-violators", type=int, default=50)
    args = parser.parse_args()

    try:
        rows, ranked, checks, failing = judge(args.folder, args.modes, args.corners)
        limit_rows, violators, gains, largest, limit_counts = judge_limits(args.folder, args.modes, args.corners)
    except Refused as error:
        print(f"FAIL fill-timing: {error}")
        return 1

    lines = [f"# Generated by scripts/fill_timing.py from {args.folder}",
             "# slack in ns without fill, with grounded fill, and the worse of both at each endpoint",
             f"{'mode':6} {'corner':6} {'setup_none':>10} {'setup_fill':>10} {'setup':>8} {'hold_none':>10} {'hold_fill':>10} {'hold':>8}"]
    for row in rows:
        lines.append(f"{row['mode']:6} {row['corner']:6} " + " ".join(
            f"{slack_text(value):>{width}}" for check in ("setup", "hold") for value, width in zip(row[check], (10, 10, 8))))
    for check in ("setup", "hold"):
        lines += ["", f"# worst {args.listed} {check} checks: slack, mode, corner, endpoint, without fill, with grounded fill"]
        for slack, mode, corner, endpoint, without, grounded in sorted(ranked[check])[:args.listed]:
            lines.append(f"{slack:8.4f} {mode:6} {corner:6} {endpoint} {without:.4f} {grounded:.4f}")

    limit_lines = ["# worst slew slack in ns and capacitance slack in pF at the pins, without fill and with grounded fill",
                   f"{'mode':6} {'corner':6} {'slew_none':>10} {'slew_fill':>10} {'cap_none':>10} {'cap_fill':>10}"]
    for row in limit_rows:
        limit_lines.append(f"{row['mode']:6} {row['corner']:6} " + " ".join(
            f"{value:10.4f}" for check in CHECKS for value in row[check]))
    limit_lines += ["", "# gain of each checked figure with grounded fill over the same pin without fill, every mode and corner"]
    for check in CHECKS:
        found = gains[check]
        share, pin, net, mode, corner = largest[check]
        limit_lines.append(f"{check:12} {len(found):7d} pin checks, median {100 * quantile(found, 0.5):+.1f}%,"
                           f" 95th percentile {100 * quantile(found, 0.95):+.1f}%, largest {100 * share:+.1f}%"
                           f" at {pin} (net {net}, {mode} {corner})")
    limit_lines += ["", "# slew and capacitance over their limits with grounded fill: slack, check, mode, corner, pin, net, value, limit"]
    for slack, check, mode, corner, pin, net, value, limit in violators[:args.listed_violators]:
        limit_lines.append(f"{slack:9.5f} {check:12} {mode:6} {corner:6} {pin} {net} {value:.5f} {limit:.5f}")
    if len(violators) > args.listed_violators:
        limit_lines.append(f"and {len(violators) - args.listed_violators} more")
    if not violators:
        limit_lines.append("none")
    args.report.write_text("\n".join(lines + [""] + limit_lines) + "\n")
    print("\n".join(lines[2:2 + len(rows) + 1]))
    print("\n".join(limit_lines[1:]))

    figures = ", ".join(f"{row['mode']} {row['corner']} setup {slack_text(row['setup'][0])} > {slack_text(row['setup'][1])}"
                        f" hold {slack_text(row['hold'][0])} > {slack_text(row['hold'][1])}" for row in rows)
    limit_figures = ", ".join(f"{row['mode']} {row['corner']} slew {row['slew'][0]:.3f} > {row['slew'][1]:.3f} ns"
                              f" capacitance {row['capacitance'][0]:.4f} > {row['capacitance'][1]:.4f} pF" for row in limit_rows)
    over = {check: [entry for entry in violators if entry[1] == check] for check in CHECKS}
    named = "; ".join(f"worst {check} over its limit at {pin} (net {net}) in {mode} {corner}, {value:.4f} {UNITS[check]}"
                      f" > {limit:.4f} {UNITS[check]}" for check in CHECKS if over[check]
                      for slack, check, mode, corner, pin, net, value, limit in over[check][:1])
    verdict = "FAIL" if failing or violators else "PASS"
    print(f"{verdict} fill-timing: worst slack in ns without > with grounded fill, {figures}, "
          f"{failing} of {checks} endpoint checks below 0 ns; worst limit slack without > with grounded fill, {limit_figures}, "
          + ", ".join(f"{len(over[check])} of {limit_counts[check]} {check} checks over their limits" for check in CHECKS)
          + (f"; {named}" if named else ""))
    return 1 if failing or violators else 0


if __name__ == "__main__":
    sys.exit(main())
