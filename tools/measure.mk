# Simulator commands for the activity of the power figures, included by scripts/measure.mk

ACTIVITY_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ACTIVITY_LIBRARY := $(ACTIVITY_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(ACTIVITY_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(foreach model,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
	  RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
	  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(ACTIVITY_MODELS)/sg13g2_sram/verilog/$(model).v)

# A metal-only change runs the testbench of its patched copy
ACTIVITY_BENCH ?= tb/jerez_chn_tb.sv

# $(call activity_run,CASE,WINDOW,NETLIST,FOLDER): one window of a testbench run on a netlist,
# dumped to FOLDER/CASE.vcd. The run stops at the window's end, so the testbench gives no verdict.
activity_run = : $(SIM_VERSION); mkdir -p $(4); \
	window=$$(python3 scripts/activity_windows.py $(2) $(MEASURE_CASES)/$(1)); \
	$(SIM) $(ACTIVITY_LIBRARY) $(3) scripts/activity_window.sv $(ACTIVITY_BENCH) --top jerez_chn_tb -nospecify \
	  $(foreach define,$(RTL_DEFINES),-D $(define)) \
	  --threads $(THREADS) --build-threads $(THREADS) --cache $(4)/simulation \
	  +cases=$(MEASURE_CASES) +test=$(1) +period_ns=8 +activity_vcd=$(4)/$(1).vcd $$window \
	  > $(4)/$(1).log 2>&1 || { tail -n 20 $(4)/$(1).log; echo "FAIL idle-power: the $(1) run stopped"; exit 1; }; \
	grep '^activity window' $(4)/$(1).log || { tail -n 20 $(4)/$(1).log; echo "FAIL idle-power: the $(1) run ended before its window"; exit 1; }
