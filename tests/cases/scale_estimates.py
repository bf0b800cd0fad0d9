#!/usr/bin/env python3
"""Copy the route stage's table of net capacitances with every estimate 20% high."""

import sys

source, target = sys.argv[1:3]
count = 0
with open(source) as lines, open(target, "w") as copy:
    for line in lines:
        words = line.rstrip("\n").split("\t")
        if len(words) == 4 and words[0] != "net" and not line.startswith("#"):
            words[2] = f"{float(words[2]) * 1.2:.4f}"
            count += 1
        copy.write("\t".join(words) + "\n")
if count == 0:
    sys.exit(f"{source}: no estimate to scale")
print(f"scaled {count} estimates by 1.2")
