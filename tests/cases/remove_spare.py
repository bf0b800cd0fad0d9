#!/usr/bin/env python3
"""Copy a signed-off DEF with one spare cell removed, and its pins taken off their nets."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
match = re.search(r"^\s+- (spare_\S+_nand1) \S+ .*?;\n", text, re.M)
if not match:
    sys.exit(f"{source}: no spare NAND2 in the components")
name = match.group(1)
text = text[:match.start()] + text[match.end():]
text = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - 1} ;", text, count=1, flags=re.M)
text = re.sub(rf" \( {re.escape(name)} \S+ \)", "", text)
print(f"removed {name}")
open(target, "w").write(text)
