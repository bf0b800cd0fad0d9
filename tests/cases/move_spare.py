#!/usr/bin/env python3
"""Copy a signed-off DEF with one spare cell, by default the first flop, moved by one site, as a later legalization would."""

import re
import sys

source, target = sys.argv[1:3]
wanted = re.escape(sys.argv[3]) if len(sys.argv) > 3 else r"spare_\S+_flop0"
text = open(source).read()
match = re.search(rf"^(\s+- {wanted} \S+ \+ \w+ \( )(-?\d+) (-?\d+)( \))", text, re.M)
if not match:
    sys.exit(f"{source}: no placed spare {sys.argv[3] if len(sys.argv) > 3 else 'flop'} in the components")
moved = f"{match.group(1)}{int(match.group(2)) + 480} {match.group(3)}{match.group(4)}"
print(f"moved {match.group(1).split()[1]} by 0.48 um")
open(target, "w").write(text[:match.start()] + moved + text[match.end():])
