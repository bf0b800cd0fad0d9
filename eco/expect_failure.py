"""Passes only where a sign-off report shows the check failed on the named item."""

import json
import sys

report, check, item = sys.argv[1:4]
try:
    checks = json.load(open(report))["checks"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"expect_failure: no readable report {report}: {error}")
if check not in checks:
    sys.exit(f"expect_failure: {report} has no {check} check")
failed = [entry for entry in checks[check].get("items", []) if entry.get("status") == "fail"]
if checks[check].get("status") != "fail" or item not in [entry.get("name") for entry in failed]:
    sys.exit(f"expect_failure: {check} did not fail on {item}: " + ", ".join(entry.get("name", "?") for entry in failed))
for entry in failed:
    print(f"{check} failed {entry['name']}: {entry.get('text', '')}")
