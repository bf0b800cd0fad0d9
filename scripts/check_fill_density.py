#!/usr/bin/env python3
"""Judge the layer densities of a filled GDS, from its density table, against the fill's targets."""

import argparse
import pathlib
import sys

COLUMNS = ("layer", "density", "window_min", "window_max", "windows")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", type=pathlib.Path, help="layer table of scripts/measure_density.py")
    parser.add_argument("--filled", nargs="+", required=True, help="layers with a minimum of their own")
    parser.add_argument("--judged", nargs="+", required=True, help="layers held under the maximum")
    parser.add_argument("--min-outline", type=float, required=True)
    parser.add_argument("--min-window", type=float, required=True)
    parser.add_argument("--max-outline", type=float, required=True)
    parser.add_argument("--max-window", type=float, required=True)
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    parser.add_argument("--key-suffix", default="", help="the level's ending of its pending keys")
    args = parser.parse_args()

    # A miss may stand in the pending list under its own key, such as fill_window_metal2
    pending = set()
    if args.pending.is_file():
        for line in args.pending.read_text().splitlines():
            fields = line.split(None, 1)
            if fields and not fields[0].startswith("#"):
                pending.add(fields[0])

    if not args.table.is_file():
        print(f"FAIL fill-density: {args.table} is missing")
        return 1
    rows = {}
    header = None
    for number, line in enumerate(args.table.read_text().splitlines(), 1):
        if line.startswith("#") or not line:
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            if any(column not in header for column in COLUMNS):
                print(f"FAIL fill-density: {args.table} has no column {', '.join(COLUMNS)}")
                return 1
            continue
        if len(fields) != len(header):
            print(f"FAIL fill-density: {args.table} line {number} has {len(fields)} fields, not {len(header)}")
            return 1
        row = dict(zip(header, fields))
        try:
            rows[row["layer"]] = [100.0 * float(row[column]) for column in COLUMNS[1:4]] + [int(row["windows"])]
        except ValueError:
            print(f"FAIL fill-density: {args.table} line {number} holds no number where one belongs: {line!r}")
            return 1

    misses = []
    figures = []

    def miss(kind, layer, text):
        key = f"fill_{kind}_{layer.lower()}{args.key_suffix}"
        if key in pending:
            print(f"OPEN fill-density: {text}, listed as {key} in {args.pending}")
        else:
            misses.append(text)

    for layer in sorted(set(args.filled) | set(args.judged), key=(args.filled + args.judged).index):
        if layer not in rows:
            misses.append(f"{layer} is not in the table")
            continue
        outline, low, high, windows = rows[layer]
        if not windows:
            misses.append(f"{layer} has no window")
            continue
        figures.append(f"{layer} {outline:.2f} ({low:.2f} to {high:.2f})")
        if layer in args.filled:
            if outline < args.min_outline:
                miss("outline", layer, f"{layer} {outline:.2f}% of the outline < {args.min_outline}%")
            if low < args.min_window:
                miss("window", layer, f"{layer} {low:.2f}% in its lowest window < {args.min_window}%")
        if layer in args.judged:
            if outline > args.max_outline:
                miss("max_outline", layer, f"{layer} {outline:.2f}% of the outline > {args.max_outline}%")
            if high > args.max_window:
                miss("max_window", layer, f"{layer} {high:.2f}% in its highest window > {args.max_window}%")
    if misses:
        print(f"FAIL fill-density: {'; '.join(misses)}")
        return 1
    print(f"PASS fill-density: % of the outline (lowest to highest window) {', '.join(figures)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
