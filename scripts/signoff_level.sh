#!/usr/bin/env bash
# Release 2.0 of one level: the layout from the checkout to the GDS after the ECO stage, the base's
# own checks, the fill and the checks of the filled layout, the whole sign-off of the filled layout
# and its hand-off views. The sign-off commands of both levels take turns, since two side by side
# outgrow the memory.
set -uo pipefail
cd "$(dirname "$0")/.."
level="$1"
STEP_LOGS="build/ci/signoff-$level"
source scripts/steps.sh
value() { make -s --no-print-directory LEVEL="$level" "print-$1"; }
suffix=$(value LEVEL_SUFFIX)
cross_table=$(value CROSS_LAYER_RC_TABLE)
run_make() { make -s LEVEL="$level" "$@"; }

# The keep-out list of the fill is drawn again by every make that reaches the fill, so once the
# fill is built the later steps leave it and the stages before it alone
after_fill() { make -s LEVEL="$level" -o eco -o eco-gds -o fill-start -o fill "$@"; }

stop_on_failure() {
  if [ "$failed" -gt 0 ]; then
    close_steps
    exit 1
  fi
}

# Layout to the GDS after the ECO stage
step layout "" run_make eco-gds
stop_on_failure

# The base's own checks: netlist, floorplan, routing and its margins, spares and equivalence
step revision-check "" run_make revision-check revision-check-bad
step floorplan-check "" run_make floorplan-check
step route-check "" run_make route-check route-check-bad
step stage-margins "stage_margins$suffix" run_make stage-margins stage-margins-bad
step spares "" run_make check-spares check-spares-bad
step equivalence "" run_make equiv-final equiv-final-bad EQUIV_STAGE=eco
step reset-crossings "" run_make reset-crossings reset-crossings-bad CROSSINGS_NETLIST="build/$level/6_eco.v"
step bench-all "" run_make bench
step bench-repairs-bad "" run_make bench-repairs-bad
step counter-mutants "" run_make counter-mutants counter-mutants-bad

# Scan chains and the four-state reset
step scan-shift "" run_make scan-check STAGE=eco
step scan-shift-bad "" run_make scan-check-bad
step reset-four-state "reset_four_state$suffix" run_make reset-check STAGE=eco
step reset-four-state-bad "" run_make reset-check-bad

# Proofs of the mutants that the bench leaves alive
step formal "" run_make formal formal-bad

# Targets of the base that the sign-off command does not measure
step clock-skew "clock_skew$suffix" run_make clock-skew
step idle-power "idle_power$suffix" run_make idle-power
step layer-rc "" run_make layer-rc
if [ -n "$cross_table" ]; then
  step layer-rc-cross "" run_make layer-rc-cross layer-rc-cross-bad
fi
step tm2-spacing "tm2_spacing$suffix" run_make tm2-spacing
step measure-bad "" run_make clock-skew-bad idle-power-bad layer-rc-bad tm2-spacing-bad

# The base against the release's hashes, which fails until they are written
step release-compare "" run_make release-compare

# The fill, which must give the same bytes twice, and its keep-out lister's cases
step fill "" run_make fill-critical-nets fill fill-repeat fill-critical-nets-bad
stop_on_failure
step fill-release-compare "" after_fill fill-release-compare
step release-compare-bad "" after_fill release-compare-bad

# What the fill may and may not change, its density, and the filled layout's timing and clocks
step fill-masks "" after_fill fill-masks fill-masks-bad fill-wires fill-wires-bad fill-db-compare fill-db-compare-bad
step fill-density "" after_fill fill-room fill-density fill-density-bad density-bad
step fill-timing "fill_timing$suffix" after_fill fill-timing fill-timing-bad
step fill-clock-skew "" after_fill fill-clock-skew
step fill-clock-slew "fill_clock_slew$suffix" after_fill fill-clock-slew
step fill-clock-slew-bad "" after_fill fill-clock-slew-bad
step fill-tm2-spacing "" after_fill fill-tm2-spacing fill-tm2-spacing-bad

# The sign-off command, one level at a time. Its verdict SIGNOFF OPEN is told apart from a failure
# by exit status 3.
signoff_command() {
  flock build/ci/signoff-command.lock make -s LEVEL="$level" -o eco -o eco-gds -o fill-start -o fill fill-signoff && return 0
  tail -n 1 "build/signoff/$level-filled.log" | grep -q '^SIGNOFF OPEN' && return 3
  return 1
}
step signoff "" signoff_command

# The hand-off views from that run's parasitics, and the worst paths from its timing reports
step views "" after_fill fill-views fill-views-check fill-views-check-bad views-spef-bad \
  FILL_SPEF_DIR="build/signoff/$level-filled/parasitics"
step worst-paths "" run_make worst-paths worst-paths-bad SIGNOFF_RUN="build/signoff/$level-filled"

close_steps
