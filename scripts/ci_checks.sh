#!/usr/bin/env bash
# Landing checks of both levels. The kit set-up and the level-free checks run first; then the
# mutant proofs and each level's chain run side by side, each level on four layout threads and
# four sign-off jobs, the proofs on the rest of the cores.
set -uo pipefail
cd "$(dirname "$0")/.."
LEVELS=${LEVELS:-"jerez_chn jerez_chn_l6"}
start=$SECONDS
source scripts/steps.sh

# Installed tools and the shared kit set-up
step tools "" scripts/check_tools.sh
step kit "" make -s kit

# Specification model, and each level's vectors against a fresh generation
step model "" python3 tests/model/check_model.py
for level in $LEVELS; do
  step "vectors-$level" "" make -s vectors-check LEVEL=$level
done

# Unit tests of the blocks
step unit "" make -s unit

# Proofs of the mutants that the bench leaves alive, beside the level chains
scripts/ci_formal.sh > build/ci/formal.out 2>&1 &
formal_job=$!
level_jobs=()
for level in $LEVELS; do
  scripts/ci_level.sh "$level" > "build/ci/$level.out" 2>&1 &
  level_jobs+=("$!")
done

wait_part() {
  local name="$1"
  local job="$2"
  if wait "$job"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
  echo
  echo "== $name"
  cat "build/ci/$name.out"
}
wait_part formal "$formal_job"
index=0
for level in $LEVELS; do
  wait_part "$level" "${level_jobs[$index]}"
  index=$((index + 1))
done

echo
echo "landing checks took $((SECONDS - start)) s on $(nproc) cores"
close_steps
