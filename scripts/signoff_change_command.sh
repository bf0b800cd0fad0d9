#!/usr/bin/env bash
# Runs at commit f829a84 (release 1.5); the build and CI no longer use it
# The whole sign-off command on a level's changed layout, with its record, and the change's
# hand-off views from the parasitics of that run
set -uo pipefail
cd "$(dirname "$0")/.."
level="$1"
change="$2"
STEP_LOGS="build/ci/signoff-$level-$change"
source scripts/steps.sh
# Once the change is built, the steps that run side by side leave its stages alone, so that no two
# makes check the same stage record at once
after_change() {
  make -s LEVEL="$level" CHANGE="$change" -o eco -o eco-gds -o "$change-source" -o "$change-plan" \
    -o "$change" -o "$change-synth" "$@"
}

step signoff "" after_change "$change-signoff" CHANGE_SIGNOFF_JOBS="${SIGNOFF_JOBS:-6}"
step views "" after_change "$change-views" "$change-views-check" "$change-views-check-bad" \
  CHANGE_SPEF_DIR="build/signoff/$level-$change/parasitics"

close_steps
