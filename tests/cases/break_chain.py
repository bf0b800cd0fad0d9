#!/usr/bin/env python3
"""Copy a placed DEF with the scan data pin of one functional flop taken off its chain."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
nets = text.index("\nNETS ")
match = re.compile(r"\( ((?!spare_)\S+) SCD \)").search(text, nets)
if not match:
    sys.exit(f"{source}: no scan data pin in the nets")
print(f"took {match.group(1)}/SCD off its chain")
open(target, "w").write(text[:match.start()] + text[match.end():])
