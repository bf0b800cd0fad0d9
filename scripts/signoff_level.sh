#!/usr/bin/env bash
# The whole sign-off of one level
set -uo pipefail
cd "$(dirname "$0")/.."
level="$1"
STEP_LOGS="build/ci/signoff-$level"
source scripts/steps.sh
value() { make -s --no-print-directory LEVEL="$level" "print-$1"; }
config=$(value SIGNOFF_CONFIG)
suffix=$(value LEVEL_SUFFIX)
name=$(basename "$config" .toml)
cross_table=$(value CROSS_LAYER_RC_TABLE)
run_make() { make -s LEVEL="$level" "$@"; }

# Layout to the GDS after the ECO stage
step layout "" run_make eco-gds

# The sign-off command, every check
step signoff "" signoff run "$config" -j 8 --record

# Floorplan, route and equivalence of the final netlist
step floorplan-check "" run_make floorplan-check
step route-check "" run_make route-check route-check-bad
step spares "" run_make check-spares check-spares-bad
step equivalence "" run_make equiv-final equiv-final-bad EQUIV_STAGE=eco
step stage-margins "stage_margins$suffix" run_make -o route stage-margins stage-margins-bad

# Scan chains and the four-state reset
step scan-shift "" run_make scan-check STAGE=eco
step scan-shift-bad "" run_make scan-check-bad
step reset-four-state "reset_four_state$suffix" run_make reset-check STAGE=eco
step reset-four-state-bad "" run_make reset-check-bad

# Proofs of the mutants that the bench leaves alive
step formal "" run_make formal formal-bad

# Targets that the sign-off command does not measure
step clock-skew "clock_skew$suffix" run_make clock-skew
step idle-power "idle_power$suffix" run_make idle-power
step layer-rc "layer_rc$suffix" run_make layer-rc
step tm2-spacing "tm2_spacing$suffix" run_make tm2-spacing
if [ -n "$cross_table" ]; then
  step layer-rc-cross "" run_make layer-rc-cross layer-rc-cross-bad
fi
step measure-bad "" run_make measure-bad

# Worst paths of the signed-off layout, for the run record
step worst-paths "" run_make worst-paths

# Hand-off views, each corner with the sign-off run's own parasitics of that corner
step views "" run_make views views-check views-check-bad views-spef-bad \
  VIEWS_SPEF_DIR="build/signoff/$name/parasitics"

close_steps
