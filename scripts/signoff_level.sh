#!/usr/bin/env bash
# Release 1.5 of one level: the 1.2 base and revision 0x02 rebuilt and shown equal to their
# releases, the fill, the project's checks of the filled layout, and the whole sign-off of it.
# The sign-off commands of both levels take turns, since two side by side outgrow the memory.
set -uo pipefail
cd "$(dirname "$0")/.."
level="$1"
STEP_LOGS="build/ci/signoff-$level"
source scripts/steps.sh
run_make() { make -s LEVEL="$level" CHANGE=rev02 "$@"; }
suffix=$(make -s --no-print-directory LEVEL="$level" print-LEVEL_SUFFIX)

# Once the fill is built, the steps that run side by side leave its stages and those before it alone
after_fill() {
  make -s LEVEL="$level" CHANGE=rev02 -o eco -o eco-gds -o rev02-source -o rev02-plan -o rev02 -o rev02-synth \
    -o fill-start -o fill "$@"
}

# The base and revision 0x02, which the fill may only take when they equal releases 1.2 and 1.3
step layout "" run_make eco-gds
step release-compare "" run_make release-compare release-compare-bad
step change "" run_make rev02 rev02-synth rev02-supply-bad
step change-release-compare "" run_make rev02-release-compare
if [ "$failed" -gt 0 ]; then
  close_steps
  exit 1
fi

# The fill and what it may and may not change
step fill "" run_make fill-critical-nets fill fill-repeat fill-critical-nets-bad
step fill-release-compare "" after_fill fill-release-compare
step fill-1.4 "" run_make FILL_RELEASE=1.4 -o fill-start fill fill-release-compare
step fill-masks "" after_fill fill-masks fill-masks-bad fill-wires fill-wires-bad fill-db-compare fill-db-compare-bad
step fill-density "" after_fill fill-room fill-density fill-density-bad
[ "$level" != jerez_chn_l6 ] || step fill-refill "" after_fill fill-refill
step fill-timing "fill_timing$suffix" after_fill fill-timing fill-timing-bad
step fill-clocks "" after_fill fill-clock-skew fill-clock-slew
step fill-tm2-spacing "" after_fill fill-tm2-spacing fill-tm2-spacing-bad

# Revision 0x02's own checks, which fill leaves as they are. The first level of the run takes the
# sign-off command first and runs them after it, and the others run them while they wait for it.
change_checks() {
  step change-checks "" after_fill rev02-checks rev02-checks-bad rev02-unit rev02-unit-bad rev02-mutants
}
[ "$level" = "${FIRST_LEVEL:-}" ] || change_checks

# The sign-off command, one level at a time, and the hand-off views from its parasitics. Its
# verdict SIGNOFF OPEN is told apart from a failure by exit status 3.
signoff_command() {
  flock build/ci/signoff-command.lock make -s LEVEL="$level" -o fill-start -o fill fill-signoff && return 0
  tail -n 1 "build/signoff/$level-filled.log" | grep -q '^SIGNOFF OPEN' && return 3
  return 1
}
step signoff "" signoff_command
[ "$level" != "${FIRST_LEVEL:-}" ] || change_checks
step views "" after_fill fill-views fill-views-check fill-views-check-bad FILL_SPEF_DIR="build/signoff/$level-filled/parasitics"

close_steps
