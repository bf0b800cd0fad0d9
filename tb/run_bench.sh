#!/bin/sh
# Build the testbench of one level with Verilator and run its test cases
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# Level: jerez_chn or jerez_chn_l6, with its define and vector folder from levels/
level=${LEVEL:-jerez_chn}
if [ ! -f "levels/$level.mk" ]; then
  echo "LEVEL=$level has no levels/$level.mk"
  exit 1
fi
defines=$(make -s --no-print-directory LEVEL="$level" print-RTL_DEFINES)
vectors=$(make -s --no-print-directory LEVEL="$level" print-VECTORS)
build=${BENCH_BUILD:-$root/build/bench/$level}
cases=${BENCH_CASES:-$vectors}
rtl_list=${BENCH_RTL:-rtl/files.f}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

# File list
{
  for define in $defines; do
    echo "+define+$define"
  done
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  for model in RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
               RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
               RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
    echo "$kit/sg13g2_sram/verilog/$model.v"
  done
  echo "-f $rtl_list"
  if [ -n "${BENCH_INCLUDE:-}" ]; then
    echo "+incdir+$BENCH_INCLUDE"
  fi
  echo "+incdir+tb"
  echo "tb/jerez_chn_tb.sv"
} > "$build/bench.f"

# Build
if ! verilator --binary --timing -Wno-fatal -j 4 --top-module jerez_chn_tb \
     -Mdir "$build/verilator" -f "$build/bench.f" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

# Run
if [ $# -eq 0 ]; then
  set -- $(cd "$cases" && ls -d */ | tr -d /) scanmode
fi
failed=0
for test in "$@"; do
  log="$build/$test.log"
  start=$(date +%s%N)
  "$build/verilator/Vjerez_chn_tb" +cases="$cases" +test="$test" +period_ns=8 > "$log" 2>&1 || true
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    printf '%-24s PASS %6d ms\n' "$test" "$milliseconds"
  else
    printf '%-24s FAIL %6d ms  %s\n' "$test" "$milliseconds" "$last"
    failed=1
  fi
done
exit $failed
