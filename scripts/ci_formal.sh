#!/usr/bin/env bash
# Proofs of the mutants that the bench leaves alive, for the landing checks
set -uo pipefail
cd "$(dirname "$0")/.."
STEP_LOGS=build/ci/formal
source scripts/steps.sh

step formal "" make -s formal formal-bad

close_steps
