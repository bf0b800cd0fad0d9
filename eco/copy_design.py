"""File list and design file of a patched copy of the RTL and testbench."""

import argparse
import json
import pathlib
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("design", help="the level's design file")
parser.add_argument("copy", help="folder that holds the patched rtl/ and tb/")
options = parser.parse_args()

copy = pathlib.Path(options.copy)
copied = ("rtl/", "tb/")


def moved(path):
    """A project path under rtl/ or tb/ becomes the copy's; every such file must be in the copy."""
    if not path.startswith(copied) and path not in ("rtl", "tb"):
        return path
    target = copy / path
    if not target.exists():
        sys.exit(f"copy_design: {target} is missing from the copy")
    return str(target)


# The copy's file list, word by word, with include folders too
lines = []
for line in (copy / "rtl" / "files.f").read_text().splitlines():
    word = line.strip()
    if word.startswith("+incdir+"):
        lines.append("+incdir+" + "+".join(moved(folder) for folder in word[len("+incdir+"):].split("+") if folder))
    elif word and not word.startswith(("//", "#", "+", "-")):
        lines.append(moved(word))
    else:
        lines.append(line)
(copy / "rtl" / "files.f").write_text("\n".join(lines) + "\n")

# Design file with the copy's sources and bench; vectors, model and specification stay the project's
design = json.loads(pathlib.Path(options.design).read_text())
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design.get("inc", [])]
bench = design.get("bench", {})
bench["files"] = [moved(path) for path in bench.get("files", [])]
bench["inc"] = [moved(path) for path in bench.get("inc", [])]
(copy / "design.json").write_text(json.dumps(design, indent=2) + "\n")
print(f"copy_design: {len(design['files'])} sources and {len(bench['files'])} bench files in {copy}")
