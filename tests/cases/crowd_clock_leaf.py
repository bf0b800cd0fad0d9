#!/usr/bin/env python3
# Runs at commit f829a84 (release 1.5); the build and CI no longer use it
"""Copy a DEF with one free spare flop's clock moved from its cluster's tie onto a clock leaf that a
taken spare flop already filled, so that leaf passes the fanout limit of 8."""

import re
import sys

source, target, leaf = sys.argv[1:4]
text = open(source).read()
escaped = re.escape(leaf)
net = re.search(rf"^\s+- {escaped} (.*?);", text, re.M | re.S)
if not net:
    sys.exit(f"{source}: no net {leaf}")
for match in re.finditer(r"^\s+- (spare_\d+_\d+)_tie \(", text, re.M):
    prefix = match.group(1)
    end = text.index(";", match.start())
    tie = text[match.start():end]
    if f"( {prefix}_flop0 CLK )" in tie:
        break
else:
    sys.exit(f"{source}: no cluster whose first spare flop is free")

text = text[:match.start()] + tie.replace(f" ( {prefix}_flop0 CLK )", "") + text[end:]
net = re.search(rf"^\s+- {escaped} (.*?);", text, re.M | re.S)
text = text[:net.start(1)] + f"( {prefix}_flop0 CLK ) " + text[net.start(1):]
open(target, "w").write(text)
print(f"moved {prefix}_flop0/CLK onto {leaf}")
