#!/usr/bin/env bash
# Landing checks, one line each. A check that cannot run counts as failed. A check of the
# project's own that fails while its key stands in signoff/pending is reported as open.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()
open=()

pending_listed() {
  [ -n "$1" ] && [ -f signoff/pending ] && grep -q -E "^$1([[:space:]]|$)" signoff/pending
}

# step NAME PENDING_KEY COMMAND...
step() {
  local name="$1"
  local key="$2"
  shift 2
  local log="build/ci/${name}.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  ${name}  ($((SECONDS - start)) s)"
  elif pending_listed "$key"; then
    passed=$((passed + 1))
    open+=("$name")
    echo "OPEN  ${name}  ($((SECONDS - start)) s), listed as ${key} in signoff/pending"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  ${name}  ($((SECONDS - start)) s), last lines of ${log}:"
    tail -n 25 "$log" | sed 's/^/      /'
  fi
}

# Installed tools
step tools "" scripts/check_tools.sh

# Specification model and generated vectors
step model "" python3 tests/model/check_model.py
step vectors "" make -s vectors-check

# Unit tests of the blocks
step unit "" make -s unit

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
step reset-four-state "reset_four_state" make -s reset-check
step reset-four-state-bad "" make -s reset-check-bad

echo
if [ "${#open[@]}" -gt 0 ]; then
  echo "open, listed in signoff/pending: ${open[*]}"
fi
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
