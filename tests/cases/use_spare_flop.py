#!/usr/bin/env python3
# Runs at commit f829a84 (release 1.5); the build and CI no longer use it
"""Copy a flat netlist with the output of one idle spare flop on a net of its own, as if it were in use."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
match = re.search(r"^(\s*sg13g2_sdf\w+ (spare_\w+) \()(?![^;]*\.Q\()", text, re.M)
if not match:
    sys.exit(f"{source}: no spare flop with its output open")
name = match.group(2)
print(f"gave {name} the output net {name}_used")
open(target, "w").write(text[:match.end()] + f".Q({name}_used),\n    " + text[match.end():])
