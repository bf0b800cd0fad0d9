#!/usr/bin/env python3
"""Every net's and supply net's wiring, every cell and every pin of a filled DEF against its DEF before fill."""

import argparse
import re
import sys

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")


def sections(path):
    text = open(path).read()
    found = {}
    for name in SECTIONS:
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.M | re.S)
        if match is None:
            raise SystemExit(f"FAIL fill-wires: {path} has no {name} section")
        entries = {}
        for entry in re.split(r"\n(?=    - )", match.group(2).rstrip("\n")):
            if not entry.strip():
                continue
            name_match = re.match(r"\s*- (\S+)", entry)
            if name_match is None:
                raise SystemExit(f"FAIL fill-wires: unreadable {name} entry in {path}: {entry[:80]}")
            entries[name_match.group(1)] = entry
        if len(entries) != int(match.group(1)):
            raise SystemExit(f"FAIL fill-wires: {path} counts {match.group(1)} {name} but holds {len(entries)}")
        found[name] = entries
    fills = re.search(r"^FILLS (\d+) ;", text, re.M)
    return found, int(fills.group(1)) if fills else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("filled")
    arguments = parser.parse_args()

    before, _ = sections(arguments.before)
    after, fills = sections(arguments.filled)
    failures = []
    for name in SECTIONS:
        removed = before[name].keys() - after[name].keys()
        added = after[name].keys() - before[name].keys()
        changed = [key for key in before[name].keys() & after[name].keys() if before[name][key] != after[name][key]]
        for label, keys in (("removed", removed), ("added", added), ("changed", changed)):
            if keys:
                failures.append(f"{name} {len(keys)} {label}, such as {' '.join(sorted(keys)[:3])}")
    counts = ", ".join(f"{len(after[name])} {name.lower()}" for name in SECTIONS)
    if failures:
        for failure in failures:
            print(f"FAIL fill-wires: {failure}")
        return 1
    if not fills:
        print(f"FAIL fill-wires: {arguments.filled} holds no fill")
        return 1
    print(f"PASS fill-wires: {counts} unchanged, {fills} fill shapes added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
