#!/usr/bin/env python3
"""Copy the hand-off views with one pin group taken out of one corner's Liberty."""

import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
library = sys.argv[3] if len(sys.argv) > 3 else "jerez_chn_typ_1p20V_25C.lib"
pin = sys.argv[4] if len(sys.argv) > 4 else "ring_out"

target.mkdir(parents=True, exist_ok=True)
for view in source.iterdir():
    copy = target / view.name
    if copy.exists() or copy.is_symlink():
        copy.unlink()
    if view.name != library:
        copy.symlink_to(view.resolve())

text = (source / library).read_text()
start = re.search(rf'^\s*pin\("{re.escape(pin)}"\) {{\n', text, re.M)
if not start:
    sys.exit(f"{source / library}: no pin group {pin}")
depth, end = 0, start.end() - 2
for end in range(start.end() - 2, len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
(target / library).write_text(text[:start.start()] + text[end + 2:])
print(f"took pin {pin} out of {library}")
