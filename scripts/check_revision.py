#!/usr/bin/env python3
"""Hold a flat netlist to the metal revision ties: both cells of every bit, the loaded one as the RTL picks it."""

import argparse
import re
import sys
from pathlib import Path

BITS = 8
PREFIX = "u_regs.u_metal_revision.g_bit"
KINDS = {"high": ("sg13g2_tiehi", "L_HI"), "low": ("sg13g2_tielo", "L_LO")}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def rtl_revision(path):
    match = re.search(r"METAL_REVISION\s*=\s*8'h([0-9A-Fa-f]{1,2})\s*;", path.read_text())
    if not match:
        sys.exit(f"FAIL revision: {path} sets no METAL_REVISION = 8'hNN")
    return int(match.group(1), 16)


def read_netlist(path):
    cells = {}
    loads = {}
    for kind, name, body in INSTANCE.findall(path.read_text()):
        if kind in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (kind, pins)
        for pin, net in pins.items():
            if pin not in ("L_HI", "L_LO"):
                loads.setdefault(net, []).append(f"{name}/{pin}")
    if not cells:
        sys.exit(f"FAIL revision: {path} holds no cell instance")
    return cells, loads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--rtl", type=Path, default=Path("rtl/cfg_regs.sv"))
    args = parser.parse_args()

    value = rtl_revision(args.rtl)
    cells, loads = read_netlist(args.netlist)
    failures = 0
    found = sorted(name for name in cells if name.startswith(PREFIX))
    print(f"revision: RTL value 0x{value:02X}, {len(found)} cells under {PREFIX}")
    if len(found) != 2 * BITS:
        print(f"FAIL revision cells: {len(found)} found, not {2 * BITS}")
        failures += 1

    for bit in range(BITS):
        wanted = "high" if value >> bit & 1 else "low"
        for side, (cell_kind, output) in KINDS.items():
            name = f"{PREFIX}[{bit}].u_tie_{side}"
            if name not in cells:
                print(f"FAIL bit {bit}: {name} is missing")
                failures += 1
                continue
            kind, pins = cells[name]
            net = pins.get(output)
            if kind != cell_kind or net is None:
                print(f"FAIL bit {bit}: {name} is {kind} with pins {sorted(pins)}, not {cell_kind} with {output}")
                failures += 1
                continue
            readers = loads.get(net, [])
            if side == wanted and not readers:
                print(f"FAIL bit {bit}: {name} drives the bit, but its net {net} has no load")
                failures += 1
            elif side != wanted and readers:
                print(f"FAIL bit {bit}: {name} should be unloaded, but its net {net} reaches {', '.join(readers)}")
                failures += 1
            elif side == wanted:
                print(f"PASS bit {bit}: {name} drives {', '.join(readers)}")

    if failures:
        print(f"FAIL revision: {failures} faults in {args.netlist}")
        return 1
    print(f"PASS revision: all {2 * BITS} cells in {args.netlist}, the loaded one of each pair as 0x{value:02X} picks it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
