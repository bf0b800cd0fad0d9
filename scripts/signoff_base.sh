#!/usr/bin/env bash
# Runs at commit f829a84 (release 1.5); the build and CI no longer use it
# The whole sign-off of one level's base layout, the procedure of release 1.2. Once the layout is
# built, the sign-off command runs beside the project's own checks, which read only the layout.
set -uo pipefail
cd "$(dirname "$0")/.."
level="$1"
STEP_LOGS="build/ci/signoff-$level"
source scripts/steps.sh
value() { make -s --no-print-directory LEVEL="$level" "print-$1"; }
suffix=$(value LEVEL_SUFFIX)
cross_table=$(value CROSS_LAYER_RC_TABLE)
run_make() { make -s LEVEL="$level" "$@"; }

# Layout to the GDS after the ECO stage
step layout "" run_make eco-gds

# The sign-off command and what follows from it, in the background
scripts/signoff_base_command.sh "$level" > "$STEP_LOGS/command.out" 2>&1 &
command_job=$!

# Floorplan, spares, route and equivalence of the final netlist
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

# The sign-off command's part, then the worst paths from its timing reports
wait "$command_job"
take_counts "$STEP_LOGS/command.out" signoff-command
step worst-paths "" run_make worst-paths

close_steps
