#!/usr/bin/env python3
"""Copy a layer table without the values of one layer."""

import sys

source, layer, target = sys.argv[1:4]
with open(source) as table:
    lines = table.readlines()
kept = [line for line in lines if f" -layer {layer} " not in line]
if len(kept) == len(lines):
    sys.exit(f"{source}: no values for {layer}")
with open(target, "w") as copy:
    copy.writelines(kept)
print(f"dropped {len(lines) - len(kept)} lines of {layer}")
