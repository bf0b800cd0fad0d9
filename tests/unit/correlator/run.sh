#!/bin/sh
# Correlator and equalizer unit test in Verilator, passing its arguments to reference.py
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/corr/unit}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

python3 "$root/tests/unit/correlator/reference.py" --out "$out/case" "$@"

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -DFUNCTIONAL \
  --top-module corr_unit_tb --Mdir "$out/obj" -o corr_unit_tb \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/sram_sp_256x32.sv" \
  "$root/rtl/sram_sp_256x48.sv" \
  "$root/rtl/corr_lane.sv" \
  "$root/rtl/corr_array.sv" \
  "$root/rtl/equalizer.sv" \
  "$root/rtl/eq_table.sv" \
  "$root/tests/unit/correlator/corr_unit_tb.sv" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

"$out/obj/corr_unit_tb" +case="$out/case"
