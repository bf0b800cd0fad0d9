#!/usr/bin/env bash
# Proofs of the mutants that the bench leaves alive, for the landing checks
set -uo pipefail
cd "$(dirname "$0")/.."
LEVELS=${LEVELS:-"jerez_chn jerez_chn_l6"}
mkdir -p build/ci/formal

# One level's proofs and their bad cases
level_proofs() {
  local level="$1"
  STEP_LOGS="build/ci/formal/$level"
  source scripts/steps.sh
  step "formal-$level" "" make -s LEVEL="$level" formal formal-bad
  grep '^formal ' "$STEP_LOGS/formal-$level.log" | sed 's/^/      /'
  close_steps
}

# Each level on its own core, side by side
jobs=()
for level in $LEVELS; do
  level_proofs "$level" > "build/ci/formal/$level.out" 2>&1 &
  jobs+=("$!")
done

status=0
index=0
for level in $LEVELS; do
  wait "${jobs[$index]}" || status=1
  echo "== formal $level"
  cat "build/ci/formal/$level.out"
  index=$((index + 1))
done
exit $status
