#!/usr/bin/env python3
"""Copy a SPEF with the ground capacitance of one net of a path scaled, the path's largest net."""

import argparse
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef", type=pathlib.Path)
    parser.add_argument("nets", type=pathlib.Path, help="the path's nets, one a line")
    parser.add_argument("factor", type=float)
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    wanted = {line.strip().replace("\\", "") for line in args.nets.read_text().splitlines()
              if line.strip() and not line.startswith("#")}
    names = {}
    totals = {}
    with args.spef.open() as spef:
        for line in spef:
            fields = line.split()
            if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                names[fields[0]] = fields[1].replace("\\", "")
            elif fields[:1] == ["*D_NET"] and names.get(fields[1], fields[1]) in wanted:
                totals[fields[1]] = float(fields[2])
    if not totals:
        sys.exit(f"load_fill_net: no net of {args.nets} is in {args.spef}")
    key = max(totals, key=totals.get)

    # The net's section is held back until its caps are scaled, so that its total can be written first
    held = []
    added = 0.0
    section = None
    with args.spef.open() as spef, args.output.open("w") as output:
        for line in spef:
            fields = line.split()
            if fields[:2] == ["*D_NET", key]:
                held = [line]
                continue
            if not held:
                output.write(line)
                continue
            if fields[:1] == ["*CAP"]:
                section = "cap"
            elif fields[:1] == ["*RES"]:
                section = None
            elif section == "cap" and len(fields) == 3:
                value = float(fields[2])
                added += value * (args.factor - 1)
                line = f"{fields[0]} {fields[1]} {value * args.factor:g}\n"
            held.append(line)
            if fields[:1] == ["*END"]:
                held[0] = f"*D_NET {key} {totals[key] + added:g}\n"
                output.writelines(held)
                held = []
    print(f"load fill net: {names.get(key, key)} from {totals[key]:g} to {totals[key] + added:g} in the SPEF's unit,"
          f" in {args.output}")


if __name__ == "__main__":
    main()
