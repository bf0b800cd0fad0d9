#!/usr/bin/env python3
"""Copy the layer table with every capacitance 20% high, which breaks the median of the estimates."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
scaled, count = re.subn(r"-capacitance (\S+)", lambda match: f"-capacitance {float(match.group(1)) * 1.2:.5e}", text)
if count == 0:
    sys.exit(f"{source}: no capacitance to scale")
print(f"scaled {count} capacitances by 1.2")
open(target, "w").write(scaled)
