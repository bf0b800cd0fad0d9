#!/usr/bin/env bash
# Runs at commit f829a84 (release 1.5); the build and CI no longer use it
# Release 1.3 of one level: the 1.2 base rebuilt and shown equal to its release, revision 0x02 on
# it, and the whole sign-off of the changed layout beside the project's own checks of it
set -uo pipefail
cd "$(dirname "$0")/.."
level="$1"
change=${CHANGE:-rev02}
STEP_LOGS="build/ci/signoff-$level"
source scripts/steps.sh
run_make() { make -s LEVEL="$level" CHANGE="$change" "$@"; }

# Once the change is built, the steps that run side by side leave its stages alone, so that no two
# makes check the same stage record at once
after_change() {
  make -s LEVEL="$level" CHANGE="$change" -o eco -o eco-gds -o "$change-source" -o "$change-plan" \
    -o "$change" -o "$change-synth" "$@"
}

# The base, which the change may only take when it equals release 1.2
step layout "" run_make eco-gds
step release-compare "" run_make release-compare release-compare-bad
if [ "$failed" -gt 0 ]; then
  close_steps
  exit 1
fi

# The change stage and the patched copy's synthesis
step change "" run_make "$change" "$change-synth" "$change-supply-bad"

# Our equivalence of the changed netlist first, while the machine is quieter
step change-equivalence "" after_change "$change-checks" "$change-checks-bad"

# The sign-off command on the changed layout, and the hand-off views from its parasitics
scripts/signoff_change_command.sh "$level" "$change" > "$STEP_LOGS/command.out" 2>&1 &
command_job=$!

# The project's other checks of the changed layout
step change-unit "" after_change "$change-unit" "$change-unit-bad" "$change-bench-bad"
step change-masks "" after_change "$change-masks" "$change-masks-bad"
step change-own-checks "" after_change "$change-own-checks" "$change-own-checks-bad"

wait "$command_job"
take_counts "$STEP_LOGS/command.out" signoff-command

close_steps
