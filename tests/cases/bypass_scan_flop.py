#!/usr/bin/env python3
"""Copy a stitched netlist with one flop taken out of its chain's shift path, one flop short."""

import re
import sys

netlist, chains, target = sys.argv[1:4]
chain = int(sys.argv[4]) if len(sys.argv) > 4 else 5
position = int(sys.argv[5]) if len(sys.argv) > 5 else 100

# Flops of the chain in shift order
for line in open(chains):
    if line.startswith(f"{chain} "):
        names = [braced or plain for braced, plain in re.findall(r"\{([^}]*)\}|(\S+)", line.rstrip().split(None, 5)[5][1:-1])]
        break
else:
    sys.exit(f"{chains}: no chain {chain}")
skipped, following = (name.replace("\\[", "[").replace("\\]", "]") for name in names[position:position + 2])


def scan_data(text, name):
    """Span and net of the scan data pin of a named instance."""
    match = re.search(r"(?:\\" + re.escape(name) + r" |\b" + re.escape(name) + r"\b)\s*\(", text)
    if not match:
        sys.exit(f"{netlist}: no instance {name}")
    end = text.index(";", match.end())
    pin = re.compile(r"\.SCD\(([^)]*)\)").search(text, match.end(), end)
    if not pin:
        sys.exit(f"{netlist}: {name} has no scan data pin")
    return pin.span(1), pin.group(1)


# The next flop takes the skipped flop's scan data, so the chain shifts past it
text = open(netlist).read()
_, net = scan_data(text, skipped)
(start, end), _ = scan_data(text, following)
open(target, "w").write(text[:start] + net + text[end:])
print(f"{following} takes its scan data from {net.strip()}, past {skipped} in chain {chain}")
