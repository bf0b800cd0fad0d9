#!/usr/bin/env python3
"""TopMetal2 spacing (TM2.bR) on the final layout, by the rule of the floorplan check."""

import argparse
import io
import re
import sys
from contextlib import redirect_stdout
from pathlib import Path

import check_floorplan


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF")
    arguments = parser.parse_args()
    try:
        design = check_floorplan.read_def(arguments.def_file)
        text = Path(arguments.def_file).read_text()
    except (OSError, AttributeError, ValueError) as error:
        print(f"FAIL tm2-spacing: {type(error).__name__}: {error}")
        return 1

    # Every TopMetal2 wire of the supply nets must be one that the rule reads
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    wires = len(re.findall(r"\bTopMetal2 \d+ ", special.group(1))) if special else 0
    lines = len(design["top_metal"])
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
