#!/usr/bin/env python3
"""TopMetal2 spacing (TM2.bR) on the final layout, by the rule of the floorplan check."""

import argparse
import io
import re
import sys
from contextlib import redirect_stdout
from pathlib import Path

import check_floorplan

# TopMetal2 drawing in the kit's layer map
TOP_METAL_LAYER = (134, 0)


def read_gds(path):
    """The top cell's TopMetal2 shapes, merged, each of which must be a rectangle."""
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    index = layout.find_layer(*TOP_METAL_LAYER)
    if index is None:
        raise ValueError(f"{path} has no layer {TOP_METAL_LAYER[0]}/{TOP_METAL_LAYER[1]}")
    region = klayout.db.Region(top.shapes(index))
    shapes = region.count()
    merged = list(region.merged().each())
    boxes = [polygon.bbox() for polygon in merged if polygon.is_box()]
    rectangles = [tuple(v * layout.dbu for v in (box.left, box.bottom, box.right, box.top)) for box in boxes]
    return {"top_metal": rectangles}, shapes, len(merged)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("def_file", nargs="?", help="final DEF")
    source.add_argument("--gds", help="final GDS, read instead of the DEF")
    arguments = parser.parse_args()
    try:
        if arguments.gds:
            design, shapes, merged = read_gds(arguments.gds)
        else:
            design = check_floorplan.read_def(arguments.def_file)
            text = Path(arguments.def_file).read_text()
    except (OSError, AttributeError, ValueError, RuntimeError) as error:
        print(f"FAIL tm2-spacing: {type(error).__name__}: {error}")
        return 1

    lines = len(design["top_metal"])
    if arguments.gds:
        # Every merged shape must be a rectangle that the rule reads
        check_floorplan.report("TopMetal2 shapes read", merged > 0 and lines == merged,
                               f"{lines} of {merged} merged TopMetal2 shapes of the top cell are rectangles, "
                               f"from {shapes} drawn")
    else:
        # Every TopMetal2 wire of the supply nets must be one that the rule reads
        special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
        wires = len(re.findall(r"\bTopMetal2 \d+ ", special.group(1))) if special else 0
        check_floorplan.report("TopMetal2 wires read", wires > 0 and lines == wires,
                               f"{lines} of {wires} TopMetal2 wires of the supply nets")

    rule = io.StringIO()
    with redirect_stdout(rule):
        check_floorplan.check_top_metal(design)
    print(rule.getvalue(), end="")
    detail = rule.getvalue().split(": ", 1)[-1].strip()
    verdict = "FAIL" if check_floorplan.failures else "PASS"
    print(f"{verdict} tm2-spacing: {detail} (TM2.bR: 5 um where one is wider than 5 um over 50 um)")
    return 1 if check_floorplan.failures else 0


if __name__ == "__main__":
    sys.exit(main())
