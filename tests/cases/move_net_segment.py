#!/usr/bin/env python3
"""A copy of a DEF with one routed segment of the first routed net moved by one track."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
start = text.index("\nNETS ")
match = re.compile(r"(NEW Metal3 \( )(-?\d+)( -?\d+ \) \( )(-?\d+)( \* \))").search(text, start)
if match is None:
    sys.exit(f"{source}: no Metal3 segment in its NETS")
moved = f"{match.group(1)}{int(match.group(2)) + 480}{match.group(3)}{int(match.group(4)) + 480}{match.group(5)}"
open(target, "w").write(text[:match.start()] + moved + text[match.end():])
print(f"moved a Metal3 segment by 480 database units: {match.group(0)}")
