#!/usr/bin/env bash
# The whole sign-off command on a level's changed layout, with its record, and the change's
# hand-off views from the parasitics of that run
set -uo pipefail
cd "$(dirname "$0")/.."
level="$1"
change="$2"
STEP_LOGS="build/ci/signoff-$level-$change"
source scripts/steps.sh
run_make() { make -s LEVEL="$level" CHANGE="$change" "$@"; }

step signoff "" run_make "$change-signoff" CHANGE_SIGNOFF_JOBS="${SIGNOFF_JOBS:-6}"
step views "" run_make "$change-views" "$change-views-check" "$change-views-check-bad" \
  CHANGE_SPEF_DIR="build/signoff/$level-$change/parasitics"

close_steps
