#!/usr/bin/env python3
"""Copy a dump with its time unit 1000 times too long, so that it streams far below one sample in 20 cycles."""

import sys

source, target = sys.argv[1:3]
with open(source) as dump, open(target, "w") as copy:
    header = True
    changed = False
    for line in dump:
        if header and line.startswith("$timescale"):
            if "1 ps" not in line:
                sys.exit(f"{source}: time unit is not 1 ps: {line.strip()}")
            line = line.replace("1 ps", "1 ns")
            changed = True
        if line.startswith("$enddefinitions"):
            header = False
        copy.write(line)
if not changed:
    sys.exit(f"{source}: no $timescale line")
print(f"{target}: time unit 1 ns in place of 1 ps")
