#!/usr/bin/env python3
# Runs at commit f829a84 (release 1.5); the build and CI no longer use it
"""Copy a DEF with one free spare inverter driving its cluster neighbour, a spare taken that no change names."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
nets = re.search(r"^NETS (\d+) ;\n", text, re.M)
if not nets:
    sys.exit(f"{source}: no NETS section")
for match in re.finditer(r"^\s+- (spare_\d+_\d+)_tie \(", text, re.M):
    prefix = match.group(1)
    end = text.index(";", match.start())
    tie = text[match.start():end]
    free = f"( {prefix}_inv0 Y )" not in text and f"( {prefix}_inv1 A )" in tie
    if free:
        break
else:
    sys.exit(f"{source}: no cluster with both inverters free")

tie = tie.replace(f" ( {prefix}_inv1 A )", "")
added = f"    - {prefix}_inv0_taken ( {prefix}_inv0 Y ) ( {prefix}_inv1 A ) + USE SIGNAL ;\n"
text = text[:match.start()] + tie + text[end:]
text = text[:nets.start()] + f"NETS {int(nets.group(1)) + 1} ;\n" + added + text[nets.end():]
open(target, "w").write(text)
print(f"gave {prefix}_inv0 the load {prefix}_inv1/A")
