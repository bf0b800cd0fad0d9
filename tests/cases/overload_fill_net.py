#!/usr/bin/env python3
"""Copy a SPEF with one net loaded past the capacitance limit of its driver, the driver with the
least capacitance slack in a limit table of scripts/fill_timing.tcl."""

import argparse
import pathlib
import sys

UNITS_PF = {"PF": 1.0, "FF": 1e-3}


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef", type=pathlib.Path)
    parser.add_argument("limits", type=pathlib.Path, help="limit table of one session on this extraction")
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--over", type=float, default=0.1, help="share of the limit by which the load ends above it")
    args = parser.parse_args()

    # The capacitance check with the least slack on a routed net
    worst = None
    for line in args.limits.read_text().splitlines():
        fields = line.split("\t")
        if line.startswith("#") or fields[0] != "capacitance" or fields[2] == "-":
            continue
        pin, net, limit, value, slack = fields[1], fields[2], *map(float, fields[3:])
        if worst is None or slack < worst[4]:
            worst = (pin, net, limit, value, slack)
    if worst is None:
        sys.exit(f"overload_fill_net: {args.limits} holds no capacitance check on a net")
    pin, net, limit, value, slack = worst
    added_pf = slack + args.over * limit

    lines = args.spef.read_text().splitlines(keepends=True)
    names = {}
    unit = None
    start = None
    for number, line in enumerate(lines):
        fields = line.split()
        if fields[:1] == ["*C_UNIT"]:
            unit = float(fields[1]) * UNITS_PF[fields[2].upper()]
        elif len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
            names[fields[0]] = plain(fields[1])
        elif fields[:1] == ["*D_NET"] and names.get(fields[1], plain(fields[1])) == plain(net):
            start = number
            break
    if unit is None or start is None:
        sys.exit(f"overload_fill_net: {args.spef} has no *C_UNIT or no net {net}")

    # Every ground capacitance of the net is scaled by one factor, so that its sum grows by the
    # amount the load needs; the coupling capacitances stay as extracted
    section = None
    ground = []
    for number in range(start + 1, len(lines)):
        fields = lines[number].split()
        if fields[:1] == ["*CAP"]:
            section = "cap"
        elif fields[:1] in (["*RES"], ["*CONN"]):
            section = None
        elif fields[:1] == ["*END"]:
            break
        elif section == "cap" and len(fields) == 3:
            ground.append(number)
    else:
        sys.exit(f"overload_fill_net: the net {net} of {args.spef} has no *END")
    ground_sum = sum(float(lines[number].split()[2]) for number in ground)
    if ground_sum <= 0:
        sys.exit(f"overload_fill_net: the net {net} has no ground capacitance to scale")
    factor = 1 + added_pf / unit / ground_sum
    for number in ground:
        index, node, capacitance = lines[number].split()
        lines[number] = f"{index} {node} {float(capacitance) * factor:.6g}\n"
    fields = lines[start].split()
    lines[start] = f"*D_NET {fields[1]} {float(fields[2]) + added_pf / unit:.6g}\n"
    args.output.write_text("".join(lines))
    print(f"overload fill net: {net}, driven by {pin}, from {value:.4f} pF to about {value + added_pf:.4f} pF"
          f" against a limit of {limit:.4f} pF, in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
