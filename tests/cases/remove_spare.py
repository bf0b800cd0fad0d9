#!/usr/bin/env python3
"""Copy a signed-off DEF with one spare cell removed, by default the first NAND2, and its pins taken off their nets."""

import re
import sys

source, target = sys.argv[1:3]
wanted = re.escape(sys.argv[3]) if len(sys.argv) > 3 else r"spare_\S+_nand1"
text = open(source).read()
match = re.search(rf"^\s+- ({wanted}) \S+ .*?;\n", text, re.M)
if not match:
    sys.exit(f"{source}: no spare {sys.argv[3] if len(sys.argv) > 3 else 'NAND2'} in the components")
name = match.group(1)
text = text[:match.start()] + text[match.end():]
text = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - 1} ;", text, count=1, flags=re.M)
text = re.sub(rf" \( {re.escape(name)} \S+ \)", "", text)
print(f"removed {name}")
open(target, "w").write(text)
