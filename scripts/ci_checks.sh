#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/steps.sh

# Installed tools
step tools "" scripts/check_tools.sh

# Specification model and generated vectors
step model "" python3 tests/model/check_model.py
step vectors "" make -s vectors-check

# Unit tests of the blocks
step unit "" make -s unit

# Proofs of the mutants that the bench leaves alive
step formal "" make -s formal formal-bad

# Bench, coverage and mutants through sign-off
step signoff-function "" signoff run signoff/jerez_chn.toml --only lock,design,bench,coverage,mutants -j 6 \
  --out build/signoff/ci-function

# Flow at full size through detailed routing
step synthesis "" make -s synth
step placement "" make -s place
step floorplan-check "" make -s floorplan-check
step signoff-early "" signoff run signoff/jerez_chn.toml --early build/jerez_chn/3_place.def \
  --out build/signoff/ci-early
step route "" make -s route
step route-check "" make -s route-check route-check-bad

# The routed netlist against the RTL
step equivalence "" make -s -o route equiv-final equiv-final-bad

# Scan chains and the four-state reset on the routed netlist
step scan-shift "" make -s scan-check STAGE=route
step scan-shift-bad "" make -s scan-check-bad
step reset-four-state "reset_four_state" make -s reset-check STAGE=route
step reset-four-state-bad "" make -s reset-check-bad

close_steps
