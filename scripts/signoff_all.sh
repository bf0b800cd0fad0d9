#!/usr/bin/env bash
# The whole sign-off of each level named, the levels side by side: every stage from the checkout
# to the GDS after the ECO stage, then by default the release 1.3 procedure on it (the base's
# release comparison, revision 0x02 and the sign-off of the changed layout), or with
# SIGNOFF_PROCEDURE=signoff_base the base's own sign-off of release 1.2. Each level takes four
# layout threads and six sign-off jobs.
set -uo pipefail
cd "$(dirname "$0")/.."
levels=${*:-"jerez_chn jerez_chn_l6"}
mkdir -p build/ci

# The kit set-up, which both levels share, first
make -s kit || exit 1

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
exit $status
