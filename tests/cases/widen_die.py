#!/usr/bin/env python3
"""Copy a DEF with its die one site (0.48 um) wider than the frozen outline."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
pattern = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", re.M)
match = pattern.search(text)
if not match:
    sys.exit(f"{source}: no DIEAREA of two corners")
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
x1, y1, x2, y2 = map(int, match.groups())
x2 += round(0.48 * units)
print(f"widened the die to {(x2 - x1) / units:.2f} um")
open(target, "w").write(text[:match.start()] + f"DIEAREA ( {x1} {y1} ) ( {x2} {y2} ) ;" + text[match.end():])
