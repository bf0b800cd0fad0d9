#!/usr/bin/env bash
# One level's landing checks: bench, coverage and mutants through sign-off, then the flow at full
# size through detailed routing and the timing ECO stage, the fill of that layout, and the checks
# of the routed design
set -uo pipefail
cd "$(dirname "$0")/.."
level="$1"
STEP_LOGS="build/ci/$level"
source scripts/steps.sh
value() { make -s --no-print-directory LEVEL="$level" "print-$1"; }
config=$(value SIGNOFF_CONFIG)
suffix=$(value LEVEL_SUFFIX)
run_make() { make -s LEVEL="$level" THREADS=4 "$@"; }

# Bench, coverage and mutants through sign-off
step signoff-function "" signoff run "$config" --only lock,design,bench,coverage,mutants -j 4 \
  --out "build/signoff/ci-function-$level"
# Every bench run of the level, those that sign-off's limit of twelve leaves out among them
step bench-all "" run_make bench
step bench-bad "" run_make bench-bad

# The runs of the band disable, reset and long-sweep repairs must fail on the RTL without them
step bench-repairs-bad "" run_make bench-repairs-bad

# Hand-written mutants of the status counters, the gap rule, the revision and the core reset
step counter-mutants "" run_make counter-mutants counter-mutants-bad

# Flow at full size through detailed routing
step synthesis "" run_make synth

# Resets of one domain at the other domain's handshake, in the synthesized netlist
step reset-crossings "" run_make reset-crossings reset-crossings-bad

step revision-check "" run_make revision-check revision-check-bad
step placement "" run_make place
step floorplan-check "" run_make floorplan-check
step signoff-early "" signoff run "$config" --early "build/$level/3_place.def" \
  --out "build/signoff/ci-early-$level"
step route "" run_make route
step route-check "" run_make route-check route-check-bad

# Timing ECO stage, then the spares and revision cells on its database
step eco "" run_make -o route eco
step spares "" run_make -o route -o eco check-spares check-spares-bad

# The fill of the layout after the ECO stage, its density against the fill's targets, and the
# comparison of its masks, wires and database with the layout before fill
step fill "" run_make -o route -o eco fill fill-critical-nets-bad
step fill-density "" run_make -o route -o eco -o fill-start -o fill fill-density fill-density-bad
step fill-masks "" run_make -o route -o eco -o fill-start -o fill fill-masks fill-masks-bad fill-wires fill-wires-bad fill-db-compare fill-db-compare-bad

# The routed netlist against the RTL
step equivalence "" run_make -o route equiv-final equiv-final-bad

# Scan chains and the four-state reset on the routed netlist
step scan-shift "" run_make scan-check STAGE=route
step scan-shift-bad "" run_make scan-check-bad
step reset-four-state "reset_four_state$suffix" run_make reset-check STAGE=route
step reset-four-state-bad "" run_make reset-check-bad

close_steps
