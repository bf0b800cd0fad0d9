#!/usr/bin/env python3
"""Copy a DEF with its first placed scan flop one site (0.48 um) to the east."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
pattern = re.compile(r"^(\s*- (\S+) sg13g2_sdf\w+ (?:\+ \w+ (?:\w+ )?)*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \w+ ;)", re.M)
match = pattern.search(text)
if not match:
    sys.exit(f"{source}: no placed scan flop")
x = int(match.group(3)) + round(0.48 * units)
print(f"moved {match.group(2)} to x = {x / units:.2f} um")
open(target, "w").write(text[:match.start()] + f"{match.group(1)}{x} {match.group(4)}{match.group(5)}" + text[match.end():])
