#!/usr/bin/env bash
# The whole sign-off: every stage from the checkout to the GDS after the ECO, the sign-off
# command, and the project's own checks of what the command does not measure
set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/steps.sh

# Layout to the GDS after the ECO stage
step layout "" make -s eco-gds

# The sign-off command, every check
step signoff "" signoff run signoff/jerez_chn.toml -j 8 --record

# Floorplan, route and equivalence of the final netlist
step floorplan-check "" make -s floorplan-check
step route-check "" make -s route-check route-check-bad
step equivalence "" make -s equiv-final equiv-final-bad EQUIV_STAGE=eco
step stage-margins "stage_margins" make -s -o route stage-margins stage-margins-bad

# Scan chains and the four-state reset
step scan-shift "" make -s scan-check STAGE=eco
step scan-shift-bad "" make -s scan-check-bad
step reset-four-state "reset_four_state" make -s reset-check STAGE=eco
step reset-four-state-bad "" make -s reset-check-bad

# Proofs of the mutants that the bench leaves alive
step formal "" make -s formal formal-bad

# Targets that the sign-off command does not measure
step clock-skew "clock_skew" make -s clock-skew
step idle-power "idle_power" make -s idle-power
step layer-rc "layer_rc" make -s layer-rc
step tm2-spacing "tm2_spacing" make -s tm2-spacing
step measure-bad "" make -s measure-bad

# Hand-off views, each corner with the sign-off run's own parasitics of that corner
step views "" make -s views views-check views-check-bad views-spef-bad \
  VIEWS_SPEF_DIR=build/signoff/jerez_chn/parasitics

close_steps
