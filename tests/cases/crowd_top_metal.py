#!/usr/bin/env python3
"""Copy a DEF with one TopMetal2 strap moved to 3 um from its neighbour, which breaks TM2.bR."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
pattern = re.compile(r"(TopMetal2 (\d+) \+ SHAPE STRIPE \( -?\d+ )(-?\d+)( \) \( -?\d+ )(-?\d+)( \))")
straps = list(pattern.finditer(text))
if len(straps) < 2:
    sys.exit(f"{source}: fewer than two TopMetal2 straps")
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
first, second = straps[0], straps[1]
y = int(first.group(3)) + int(first.group(2)) + 3 * units
moved = f"{second.group(1)}{y}{second.group(4)}{y}{second.group(6)}"
print(f"moved a TopMetal2 strap from y = {int(second.group(3)) / units} to {y / units} um")
open(target, "w").write(text[:second.start()] + moved + text[second.end():])
