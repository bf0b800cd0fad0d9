#!/usr/bin/env bash
# Every command that the build and the checks call must be on the path
set -u
missing=0
for command in signoff verilator openroad klayout python3 make git; do
  if ! command -v "$command" >/dev/null 2>&1; then
    echo "missing: $command"
    missing=1
  fi
done
make -s tools-check || missing=1
if [ ! -d "${PDK_ROOT:-/opt/pdk}/ihp-sg13g2" ]; then
  echo "missing: the IHP SG13G2 kit under PDK_ROOT"
  missing=1
fi
exit $missing
