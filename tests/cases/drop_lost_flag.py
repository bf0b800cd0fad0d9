#!/usr/bin/env python3
"""Copy cfg_regs.sv with the set of LATE_COUNT's lost-count flag taken out, so the counter saturates with no flag."""

import re
import sys
from pathlib import Path

source, target = (Path(path) for path in sys.argv[1:3])
text = source.read_text()
flag_set = re.compile(r"^[ \t]*if \(count_lost\(late_count, late_add\)\) begin\n[ \t]*late_lost <= 1'b1;\n[ \t]*end\n", re.MULTILINE)
if len(flag_set.findall(text)) != 1:
    sys.exit(f"{source}: expected one set of late_lost")
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(flag_set.sub("", text))
print(f"took the set of late_lost out of {target}")
