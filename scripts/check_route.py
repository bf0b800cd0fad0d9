#!/usr/bin/env python3
"""Holds the routed design's own figures to zero router violations, non-negative slack and the layer RC limits."""

import argparse
import re
import sys
from pathlib import Path

# figure, limit, pending key, what it is
RULES = [
    ("router_violations", "zero", "route_drc", "router DRC markers after detailed routing"),
    ("antenna_violations", "zero", "route_antenna", "antenna violations after repair"),
    ("routed_violations", "zero", "route_setup", "setup endpoints below zero after routing"),
    ("routed_wns_ns", "nonnegative", "route_setup", "worst setup slack after routing"),
    ("routed_hold_violations", "zero", "route_hold", "hold endpoints below zero after routing"),
    ("routed_hold_wns_ns", "nonnegative", "route_hold", "worst hold slack after routing"),
    ("rc_cap_error_median_pct", "within 5", "layer_rc_median", "median of the wire capacitance error's size at global route"),
    ("rc_cap_error_p95_pct", "within 15", "layer_rc_p95", "95th percentile of the wire capacitance error's size"),
    ("rc_wns_error_ns", "within 0.2", "layer_rc_slack", "worst setup slack at global route against extracted"),
]

# Printed beside the judged figures: the median of the signed error, the layer table's offset
OFFSET = "rc_cap_bias_median_pct"


def read_figures(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"(\w+)\s+(-?\d+(?:\.\d+)?)", line.strip())
        if not match:
            raise SystemExit(f"FAIL route check: line {number} of {path} does not parse: {line!r}")
        figures[match.group(1)] = float(match.group(2))
    return figures


def pending_keys(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        fields = line.split(None, 1)
        if fields and not fields[0].startswith("#"):
            keys.add(fields[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summary", type=Path, help="the routing stage's summary file")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--key-suffix", default="", help="the level's ending of its pending keys")
    arguments = parser.parse_args()
    if not arguments.summary.exists():
        print(f"FAIL route check: {arguments.summary} is missing")
        return 1
    figures = read_figures(arguments.summary)
    pending = pending_keys(arguments.pending)
    failed = 0
    for figure, limit, key, meaning in RULES:
        key += arguments.key_suffix
        if figure not in figures:
            print(f"FAIL {figure}: not in {arguments.summary}")
            failed += 1
            continue
        value = figures[figure]
        if limit == "zero":
            held = value == 0
        elif limit == "nonnegative":
            held = value >= 0
        else:
            held = abs(value) <= float(limit.split()[1])
        if held:
            print(f"PASS {figure} {value:g}")
        elif key in pending:
            print(f"OPEN {figure} {value:g}: {meaning}, listed as {key} in {arguments.pending}")
        else:
            print(f"FAIL {figure} {value:g}: {meaning}, not listed in {arguments.pending}")
            failed += 1
    if OFFSET in figures:
        print(f"offset {OFFSET} {figures[OFFSET]:g}: median of the signed error, not judged")
    else:
        print(f"FAIL {OFFSET}: not in {arguments.summary}")
        failed += 1
    print(f"route check: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
