#!/usr/bin/env bash
# Runs at commit f829a84 (release 1.5); the build and CI no longer use it
# The sign-off command on one level's layout and what follows from its results: the hand-off
# views from its parasitics, and the metal-only change rehearsal on that layout
set -uo pipefail
cd "$(dirname "$0")/.."
level="$1"
STEP_LOGS="build/ci/signoff-$level"
source scripts/steps.sh
value() { make -s --no-print-directory LEVEL="$level" "print-$1"; }
config=$(value SIGNOFF_CONFIG)
name=$(basename "$config" .toml)
run_make() { make -s LEVEL="$level" "$@"; }

# The sign-off command, every check
step signoff "" signoff run "$config" -j "${SIGNOFF_JOBS:-6}" --record

# Hand-off views, each corner with the sign-off run's own parasitics of that corner
step views "" run_make views views-check views-check-bad views-spef-bad \
  VIEWS_SPEF_DIR="build/signoff/$name/parasitics"

# The rehearsal of a metal-only change on this layout: the change stage, the project's checks of
# the patched copy with their bad cases, and its own sign-off configuration
step rehearsal "" run_make rehearsal rehearsal-checks rehearsal-checks-bad
step rehearsal-signoff "" run_make rehearsal-signoff

close_steps
