#!/usr/bin/env python3
"""Copy the RTL with the reset of the output queue's valid flags taken out, so det_valid starts unknown."""

import pathlib
import re
import shutil
import sys

source, target = (pathlib.Path(path).resolve() for path in sys.argv[1:3])
if target.exists():
    shutil.rmtree(target)
shutil.copytree(source, target)

blender = target / "blender.sv"
text = blender.read_text()
reset_line = re.compile(r"^\s*queue_valid <= '0;\n", re.MULTILINE)
if len(reset_line.findall(text)) != 1:
    sys.exit(f"{blender}: expected one reset of queue_valid")
blender.write_text(reset_line.sub("", text))

# File list of the copy, with absolute paths
lines = []
for line in (source / "files.f").read_text().splitlines():
    if line.startswith("+incdir+"):
        lines.append(f"+incdir+{target}")
    elif line.strip():
        lines.append(str(target / pathlib.Path(line).name))
(target / "files.f").write_text("\n".join(lines) + "\n")
print(f"took the reset of queue_valid out of {blender}")
