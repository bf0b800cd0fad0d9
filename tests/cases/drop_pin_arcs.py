#!/usr/bin/env python3
"""Copy the hand-off views with the timing groups of one pin taken out of one Liberty."""

import re
import sys
from pathlib import Path

source, target, library, pin = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3], sys.argv[4]

target.mkdir(parents=True, exist_ok=True)
for view in source.iterdir():
    copy = target / view.name
    if copy.exists() or copy.is_symlink():
        copy.unlink()
    if view.name != library:
        copy.symlink_to(view.resolve())


def group_end(text, brace):
    """Index just past the brace that closes the one at brace."""
    depth = 0
    for index in range(brace, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    sys.exit(f"{source / library}: a group does not close")


text = (source / library).read_text()
start = re.search(rf'^\s*pin\("{re.escape(pin)}"\) {{\n', text, re.M)
if not start:
    sys.exit(f"{source / library}: no pin group {pin}")
end = group_end(text, start.end() - 2)
body = text[start.end():end - 1]
kept, taken, position = [], 0, 0
for timing in re.finditer(r"^\s*timing\(\) {\n", body, re.M):
    if timing.start() < position:
        continue
    close = group_end(body, timing.end() - 2)
    kept.append(body[position:timing.start()])
    position = close + 1 if body[close:close + 1] == "\n" else close
    taken += 1
kept.append(body[position:])
if not taken:
    sys.exit(f"{source / library}: pin {pin} has no timing group")
(target / library).write_text(text[:start.end()] + "".join(kept) + text[end - 1:])
print(f"took {taken} timing groups of pin {pin} out of {library}")
