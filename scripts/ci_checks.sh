#!/usr/bin/env bash
# Landing checks, one line each; a check that cannot run counts as failed
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local log="build/ci/${name}.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  ${name}  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  ${name}  ($((SECONDS - start)) s), last lines of ${log}:"
    tail -n 25 "$log" | sed 's/^/      /'
  fi
}

# Installed tools
step tools scripts/check_tools.sh

# Specification model and generated vectors
step model python3 tests/model/check_model.py
step vectors make -s vectors-check

# Unit tests of the blocks
step unit make -s unit

# Bench, design and mutants through sign-off
step signoff-function signoff run signoff/jerez_chn.toml --only lock,design,bench,mutants --out build/signoff/ci-function

# Flow at full size, as far as it goes
step synthesis make -s synth
step placement make -s place
step floorplan-check make -s floorplan-check
step signoff-early signoff run signoff/jerez_chn.toml --early build/jerez_chn/3_place.def --out build/signoff/ci-early

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
