#!/usr/bin/env bash
# The whole sign-off of each level named, the levels side by side: every stage from the checkout
# to the GDS after the ECO stage, then by default the release 1.5 procedure on it (the base and
# revision 0x02 against their releases, the fill, its checks and the sign-off of the filled
# layout), with SIGNOFF_PROCEDURE=signoff_change the release 1.3 procedure, or with
# SIGNOFF_PROCEDURE=signoff_base the base's own sign-off of release 1.2. The machine's memory in
# use is sampled every 30 s into build/ci/memory.log, and its peak printed at the end.
set -uo pipefail
cd "$(dirname "$0")/.."
levels=${*:-"jerez_chn jerez_chn_l6"}
mkdir -p build/ci

# The kit set-up, which both levels share, first
make -s kit || exit 1

started=$SECONDS
( while sleep 30; do echo "$(date +%H:%M:%S) $(free -m | awk '/^Mem:/ { print $3 }')"; done ) > build/ci/memory.log &
sampler=$!

# The first level named takes the sign-off command first
export FIRST_LEVEL=${levels%% *}
jobs=()
for level in $levels; do
  scripts/"${SIGNOFF_PROCEDURE:-signoff_level}".sh "$level" > "build/ci/signoff-$level.out" 2>&1 &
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
