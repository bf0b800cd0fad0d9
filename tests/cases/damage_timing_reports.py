#!/usr/bin/env python3
"""Copy the setup and hold reports and the constraints as read of a sign-off run's timing folder, with one kind
of damage."""

import re
import shutil
import sys
from pathlib import Path

source, target, damage = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
shutil.rmtree(target, ignore_errors=True)
reports = sorted(source.glob("*/*/setup.rpt")) + sorted(source.glob("*/*/hold.rpt")) + sorted(source.glob("*/*/effective.sdc"))
if not reports:
    sys.exit(f"{source}: no report to copy")
for report in reports:
    copy = target / report.relative_to(source)
    copy.parent.mkdir(parents=True, exist_ok=True)
    shutil.copy(report, copy)

setup = target / "func" / "slow_1p08V_125C" / "setup.rpt"
if damage == "unreadable":
    text, count = re.subn(r"library setup time", "library set-up time", setup.read_text(), count=1)
    setup.write_text(text)
elif damage == "inconsistent":
    # The first path's slack 0.1 ns larger than its required and arrival times give
    text, count = re.subn(r"(-?\d+\.\d+)(   slack \()", lambda match: f"{float(match.group(1)) + 0.1:.4f}{match.group(2)}",
                          setup.read_text(), count=1)
    setup.write_text(text)
elif damage == "empty":
    hold = target / "func" / "fast_1p32V_m40C" / "hold.rpt"
    count = hold.stat().st_size > 0
    hold.write_text("")
elif damage == "missing":
    report = target / "shift" / "slow_1p08V_125C" / "setup.rpt"
    count = report.is_file()
    report.unlink(missing_ok=True)
else:
    sys.exit(f"unknown damage {damage}")
if not count:
    sys.exit(f"{source}: nothing to damage for {damage}")
print(f"copied {len(reports)} files to {target} with damage {damage}")
