# Core reset unit test, built with Verilator. DEFINES names the level's defines.
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(ROOT)/build/core_reset
DEFINES ?=
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MODELS := \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# The file list of a patched copy names the copy's sources from the project root, so each source is
# taken from this tree's rtl/ by its file name.
RTL := $(addprefix $(ROOT)/rtl/,$(notdir $(shell grep -v '^+' $(ROOT)/rtl/files.f)))
TEST := $(ROOT)/tests/unit/core_reset/core_reset_tb.sv

.PHONY: run
run: $(BUILD)/Vcore_reset_tb
	$(BUILD)/Vcore_reset_tb

$(BUILD)/Vcore_reset_tb: $(RTL) $(TEST)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style $(addprefix +define+,$(DEFINES)) \
	  --top-module core_reset_tb --Mdir $(BUILD) -o Vcore_reset_tb +incdir+$(ROOT)/rtl $(MODELS) $(RTL) $(TEST)
