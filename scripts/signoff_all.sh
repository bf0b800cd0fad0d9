#!/usr/bin/env bash
# The whole sign-off of each level named, one after the other: every stage from the checkout to
# the GDS after the ECO, the sign-off command, and the project's own checks of what the command
# does not measure
set -uo pipefail
cd "$(dirname "$0")/.."
levels=${*:-"jerez_chn jerez_chn_l6"}
status=0
for level in $levels; do
  echo "== $level"
  scripts/signoff_level.sh "$level" || status=1
done
exit $status
