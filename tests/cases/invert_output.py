#!/usr/bin/env python3
"""Copy a flat netlist with an inverter between one single-bit output port and its driver."""

import re
import sys

source, target, port = sys.argv[1:4]
text = open(source).read()
if not re.search(rf"^\s*output\s+{re.escape(port)}\s*;", text, re.M):
    sys.exit(f"{source}: no single-bit output {port}")

# Every pin of the port net moves to a new net, readers included, so only the port sees the complement
inner = f"{port}_inverted"
text, pins = re.subn(rf"\(\s*{re.escape(port)}\s*\)", f"({inner})", text)
text, assigns = re.subn(rf"^(\s*assign\s+){re.escape(port)}(\s*=)", rf"\g<1>{inner}\2", text, flags=re.M)
if pins + assigns == 0:
    sys.exit(f"{source}: nothing drives {port}")

first_wire = re.search(r"^[ \t]*wire\b", text, re.M)
end = text.rindex("endmodule")
text = (text[:first_wire.start()] + f" wire {inner};\n" + text[first_wire.start():end]
        + f" sg13g2_inv_2 bad_output_inverter (.A({inner}), .Y({port}));\n" + text[end:])

open(target, "w").write(text)
print(f"{target}: {port} inverted, {pins} pins and {assigns} assignments moved to {inner}")
