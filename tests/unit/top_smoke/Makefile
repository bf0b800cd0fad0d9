# Top-level smoke test, built with Verilator
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(ROOT)/build/top_smoke
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MODELS := \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
RTL := $(shell grep -v '^+' $(ROOT)/rtl/files.f)
TEST := $(ROOT)/tests/unit/top_smoke/top_smoke_tb.sv

.PHONY: run
run: $(BUILD)/Vtop_smoke_tb
	cd $(ROOT) && $(BUILD)/Vtop_smoke_tb $(PLUSARGS)

$(BUILD)/Vtop_smoke_tb: $(addprefix $(ROOT)/,$(RTL)) $(TEST) $(ROOT)/tb/metal_revision.svh
	cd $(ROOT) && verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module top_smoke_tb --Mdir $(BUILD) -o Vtop_smoke_tb \
	  -f rtl/files.f +incdir+tb $(MODELS) $(TEST)
