# Status counter unit test, built with Verilator. REGS names the cfg_regs under test.
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(ROOT)/build/status_counters
LANES ?= 8
REGS ?= $(ROOT)/rtl/cfg_regs.sv
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SOURCES := \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(ROOT)/rtl/sync_2ff.sv \
  $(ROOT)/rtl/metal_revision.sv \
  $(REGS) \
  $(ROOT)/tests/unit/status_counters/status_counters_tb.sv

.PHONY: run
run: $(BUILD)/Vstatus_counters_tb
	$(BUILD)/Vstatus_counters_tb

$(BUILD)/Vstatus_counters_tb: $(SOURCES) $(ROOT)/tb/metal_revision.svh
	verilator --binary --timing -j 4 -Wno-fatal --top-module status_counters_tb -GLANES=$(LANES) \
	  --Mdir $(BUILD) -o Vstatus_counters_tb +incdir+$(ROOT)/tb $(SOURCES)
