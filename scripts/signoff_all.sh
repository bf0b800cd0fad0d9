#!/usr/bin/env bash
# The whole sign-off of each level named, the levels side by side: every stage from the checkout
# to the GDS after the ECO stage, the base's own checks, the fill and its checks, and the sign-off
# of the filled layout, whose commands take turns (scripts/signoff_level.sh). The machine's memory
# in use is sampled every 30 s into build/ci/memory.log, and its peak printed at the end.
set -uo pipefail
cd "$(dirname "$0")/.."
levels=${*:-"jerez_chn jerez_chn_l6"}
mkdir -p build/ci

# The kit set-up, which both levels share, first
make -s kit || exit 1

started=$SECONDS
( while sleep 30; do echo "$(date +%H:%M:%S) $(free -m | awk '/^Mem:/ { print $3 }')"; done ) > build/ci/memory.log &
sampler=$!

jobs=()
for level in $levels; do
  scripts/signoff_level.sh "$level" > "build/ci/signoff-$level.out" 2>&1 &
  jobs+=("$!")
done
status=0
index=0
for level in $levels; do
  wait "${jobs[$index]}" || status=1
  echo "== $level"
  cat "build/ci/signoff-$level.out"
  index=$((index + 1))
done
kill "$sampler"
echo "== whole sign-off: $(( (SECONDS - started) / 60 )) min, peak memory in use $(sort -k2 -n build/ci/memory.log | tail -n 1 | cut -d' ' -f2) MB of $(free -m | awk '/^Mem:/ { print $2 }') MB"
exit $status
