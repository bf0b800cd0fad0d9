#!/usr/bin/env python3
"""Copy a flat netlist with one metal revision bit broken: its unloaded tie removed, its constant folded, or its pair swapped."""

import re
import sys

source, target, mode, bit = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
text = open(source).read()
prefix = rf"\\u_regs\.u_metal_revision\.g_bit\[{bit}\]\.u_tie_"
cells = {}
for side, pin in (("high", "L_HI"), ("low", "L_LO")):
    match = re.search(rf"^\s*sg13g2_tie\w+\s+{prefix}{side}\s*\(\s*\.{pin}\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)\s*\);\n", text, re.M)
    if not match:
        sys.exit(f"{source}: no tie cell u_tie_{side} of bit {bit}")
    cells[side] = (match, match.group(1).strip())


def readers(net):
    return re.compile(rf"(\.\w+\s*\(\s*){re.escape(net)}(\s*\))")


def move_loads(text, side, replacement):
    """Every pin on the net of one tie, but its own output, gets the replacement."""
    output, net = cells[side]
    pattern = readers(net)
    swap = lambda match: f"{match.group(1)}{replacement}{match.group(2)}"
    return pattern.sub(swap, text[:output.start()]) + output.group(0) + pattern.sub(swap, text[output.end():])


loaded = [side for side, (match, net) in cells.items() if len(readers(net).findall(text)) > 1]
if len(loaded) != 1:
    sys.exit(f"{source}: bit {bit} has {len(loaded)} loaded tie cells, not 1")
side = loaded[0]
other = "low" if side == "high" else "high"

if mode == "drop":
    match = cells[other][0]
    text = text[:match.start()] + text[match.end():]
    detail = f"u_tie_{other} removed"
elif mode == "fold":
    constant = "1'b1" if side == "high" else "1'b0"
    text = move_loads(text, side, constant)
    detail = f"loads of u_tie_{side} given {constant}"
elif mode == "swap":
    text = move_loads(text, side, cells[other][1])
    detail = f"loads of u_tie_{side} moved to u_tie_{other}"
else:
    sys.exit(f"mode is drop, fold or swap, not {mode}")

open(target, "w").write(text)
print(f"{target}: bit {bit}, {detail}")
