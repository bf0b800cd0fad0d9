# Ring node and register unit test, built with Verilator
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(ROOT)/build/ring
PHASES ?= 4000 2300 6610
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SOURCES := \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(ROOT)/rtl/sync_2ff.sv \
  $(ROOT)/rtl/reset_sync.sv \
  $(ROOT)/rtl/metal_revision.sv \
  $(ROOT)/rtl/cfg_ring.sv \
  $(ROOT)/rtl/cfg_regs.sv \
  $(ROOT)/tests/unit/ring/ring_tb.sv

.PHONY: run
run: $(BUILD)/Vring_tb
	for phase in $(PHASES); do $(BUILD)/Vring_tb +clk_phase_ps=$$phase || exit 1; done

$(BUILD)/Vring_tb: $(SOURCES) $(ROOT)/tb/metal_revision.svh
	verilator --binary --timing -j 4 -Wno-fatal --top-module ring_tb --Mdir $(BUILD) -o Vring_tb +incdir+$(ROOT)/tb $(SOURCES)
