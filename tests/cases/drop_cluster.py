#!/usr/bin/env python3
"""Copy a signed-off DEF and its spare table with one whole cluster gone from both, a hole in the grid."""

import re
import sys

source, plan, target, target_plan = sys.argv[1:5]
text = open(source).read()
match = re.search(r"^\s+- (spare_\d+_\d+)_tie0 ", text, re.M)
if not match:
    sys.exit(f"{source}: no spare cluster in the components")
prefix = match.group(1)
names = re.findall(rf"^\s+- ({prefix}_[a-z]+\d+) ", text, re.M)
text, count = re.subn(rf"^\s+- {prefix}_[a-z]+\d+ .*?;\n", "", text, flags=re.M | re.S)
text = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - count} ;", text, count=1, flags=re.M)
for name in names:
    text = re.sub(rf" \( {re.escape(name)} \S+ \)", "", text)
open(target, "w").write(text)
lines = [line for line in open(plan) if not line.startswith(f"{prefix}_")]
open(target_plan, "w").writelines(lines)
print(f"dropped the {count} cells of {prefix} from the layout and the plan")
