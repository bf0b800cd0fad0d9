#!/usr/bin/env python3
"""Copy a flat netlist with one fault of the reset crossings, for the bad cases of check_reset_crossings.py."""

import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def instances(text, prefix):
    """Instances named prefix followed by a '.', a '[', a '$' or the end of the name."""
    pattern = re.compile(rf"^(\s*)(\w+)(\s+)\\({re.escape(prefix)}(?:[.$\[]\S*)?)(\s+\()(.*?)\);", re.M | re.S)
    return list(pattern.finditer(text))


def pins(match):
    return {pin: net.strip() for pin, net in PIN.findall(match.group(6))}


def output_net(text, synchronizer):
    """The Q net of the synchronizer's flop that feeds no other flop of its own."""
    flops = [pins(match) for match in instances(text, synchronizer) if "Q" in pins(match)]
    inside = {connection.get("D") for connection in flops}
    outputs = [connection["Q"] for connection in flops if connection["Q"] not in inside]
    if len(outputs) != 1:
        sys.exit(f"{synchronizer}: {len(outputs)} output flops, not 1")
    return outputs[0]


def one_flop(text, name):
    found = [match for match in instances(text, name) if match.group(4) == name or match.group(4).startswith(name + "$")]
    if len(found) != 1:
        sys.exit(f"{len(found)} instances named {name}, not 1")
    return found[0]


def reconnect(text, match, pin, net):
    body = match.group(6)
    changed, count = re.subn(rf"\.{pin}\(\s*(\\\S+\s|[^()\s]+)\s*\)", f".{pin}({net} )", body)
    if count != 1:
        sys.exit(f"{match.group(4)} has no pin {pin}")
    return text[:match.start(6)] + changed + text[match.end(6):]


def add_cell(text, wire, cell):
    declaration = re.search(r"^\s*wire ", text, re.M)
    end = text.rfind("endmodule")
    if not declaration or end < 0:
        sys.exit("the netlist has no wire declaration or no endmodule")
    text = text[:end] + cell + text[end:]
    return text[:declaration.start()] + f"  wire {wire};\n" + text[declaration.start():]


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("mode", choices=("data", "reset", "rename", "cell", "open"))
parser.add_argument("flop", nargs="?", default="u_ring.cmd_addr[0]")
parser.add_argument("--crossing", default="u_core_reset_ring", help="synchronizer whose output the data mode takes")
parser.add_argument("--reset", default="u_ring_reset", help="synchronizer whose output the reset mode takes")
args = parser.parse_args()
text = Path(args.source).read_text()

# Data through the core-in-reset net: D becomes D AND the synchronizer's output
if args.mode == "data":
    flop = one_flop(text, args.flop)
    data = pins(flop)["D"]
    source = output_net(text, args.crossing)
    text = reconnect(text, flop, "D", "reset_as_data")
    gate = f"  sg13g2_and2_2 reset_as_data_gate (\n    .X(reset_as_data),\n    .A({data} ),\n    .B({source} )\n  );\n"
    text = add_cell(text, "reset_as_data", gate)
    detail = f"D of {args.flop} taken through {source} of {args.crossing}"

# Reset from the other domain: the flop's reset pin on the synchronizer's output
elif args.mode == "reset":
    flop = one_flop(text, args.flop)
    reset_pin = next((pin for pin in ("RESET_B", "SET_B") if pin in pins(flop)), None)
    if reset_pin is None:
        sys.exit(f"{args.flop} has no RESET_B or SET_B pin")
    source = output_net(text, args.reset)
    text = reconnect(text, flop, reset_pin, source)
    detail = f"{reset_pin} of {args.flop} on {source} of {args.reset}"

# Word flops under another name
elif args.mode == "rename":
    found = instances(text, args.flop)
    if not found:
        sys.exit(f"no instance named {args.flop}")
    renamed = args.flop.replace("cmd_", "command_").replace("rsp_", "response_")
    if renamed == args.flop:
        sys.exit(f"{args.flop} is no cmd_ or rsp_ name")
    for match in reversed(found):
        text = text[:match.start(4)] + renamed + match.group(4)[len(args.flop):] + text[match.end(4):]
    detail = f"{len(found)} instances of {args.flop} named {renamed}"

# A cell that no Liberty file holds
elif args.mode == "cell":
    flop = one_flop(text, args.flop)
    text = text[:flop.start(2)] + flop.group(2) + "_unknown" + text[flop.end(2):]
    detail = f"{args.flop} made a {flop.group(2)}_unknown"

# An input left open
else:
    flop = one_flop(text, args.flop)
    body = flop.group(6)
    changed, count = re.subn(r"\.D\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".D()", body)
    if count != 1:
        sys.exit(f"{args.flop} has no pin D")
    text = text[:flop.start(6)] + changed + text[flop.end(6):]
    detail = f"D of {args.flop} left open"

Path(args.target).write_text(text)
print(f"{args.target}: {detail}")
