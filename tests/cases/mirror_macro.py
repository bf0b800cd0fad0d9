#!/usr/bin/env python3
"""Copy a placed DEF with the first replica macro of the north row mirrored, pins to the die edge."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
pattern = re.compile(r"(- \S+ RM_IHPSG13_1P_256x32\S* \+ (?:FIRM|FIXED|PLACED) \( -?\d+ -?\d+ \) )N ;")
match = pattern.search(text)
if not match:
    sys.exit(f"{source}: no replica macro in orientation N")
print(f"mirrored: {match.group(0).split()[1]} N to FS")
open(target, "w").write(text[:match.start()] + match.group(1) + "FS ;" + text[match.end():])
