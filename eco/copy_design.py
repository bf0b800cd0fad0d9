# Runs at commit f829a84 (release 1.5); the build and CI no longer use it
"""File list and design file of a patched copy of the RTL, testbench, model and vectors."""

import argparse
import json
import pathlib
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("design", help="the level's design file")
parser.add_argument("copy", help="folder that holds the patched rtl/, tb/, model/ and tests/")
options = parser.parse_args()

copy = pathlib.Path(options.copy)
copied = ("rtl/", "tb/", "model/", "tests/cases/", "tests/unit/")


def moved(path):
    """A project path under a copied folder becomes the copy's; every such file must be in the copy."""
    if not path.startswith(copied) and path + "/" not in copied:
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

# Design file with the copy's sources, bench, vectors and model; the specification stays the project's
design = json.loads(pathlib.Path(options.design).read_text())
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design.get("inc", [])]
bench = design.get("bench", {})
bench["files"] = [moved(path) for path in bench.get("files", [])]
bench["inc"] = [moved(path) for path in bench.get("inc", [])]
bench["data"] = [moved(path) for path in bench.get("data", [])]
if design.get("model"):
    design["model"] = moved(design["model"])

# A case folder that the patch adds becomes a run of its own, after the level's runs
runs = bench.get("plusargs", [])
named = {word[len("+test="):] for entry in runs for word in entry.split() if word.startswith("+test=")}
added = []
for folder in bench["data"]:
    for case in sorted(path.name for path in pathlib.Path(folder).iterdir() if (path / "info.hex").is_file()):
        if case not in named:
            added.append(case)
            named.add(case)
bench["plusargs"] = runs + [f"+test={case}" for case in added]

(copy / "design.json").write_text(json.dumps(design, indent=2) + "\n")
print(f"copy_design: {len(design['files'])} sources, {len(bench['files'])} bench files and "
      f"{len(bench['plusargs'])} bench runs in {copy}" + (f", new: {' '.join(added)}" if added else ""))
