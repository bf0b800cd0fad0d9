#!/usr/bin/env python3
"""Copy a flat netlist with one output port turned into an internal wire."""

import re
import sys

source, port, target = sys.argv[1:4]
text = open(source).read()

# Port list of the first module
header = re.compile(r"module\s+\S+\s*\(([^)]*)\)\s*;").search(text)
if not header:
    sys.exit(f"{source}: no module header")
ports = [name.strip() for name in header.group(1).split(",")]
if ports.count(port) != 1:
    sys.exit(f"{source}: {port} is listed {ports.count(port)} times in the module header")
ports.remove(port)
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]

# The declaration keeps its width, so that bit selects of the port still name a wire
declaration = re.compile(rf"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?){re.escape(port)}\s*;", re.M)
text, found = declaration.subn(rf"\1wire\2{port};", text)
if found != 1:
    sys.exit(f"{source}: {found} output declarations of {port}")

open(target, "w").write(text)
print(f"{target}: {port} is a wire")
