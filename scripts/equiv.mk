# Equivalence of the routed netlist with the RTL, included by scripts/checks.mk. EQUIV_STAGE
# names the netlist: route (final.v, the last of CI's flow) or eco (6_eco.v, the one signed off).

.PHONY: equiv-final equiv-final-bad

EQUIV_STAGE ?= route
equiv_netlist_route = $(DESIGN_DIR)/final.v
equiv_netlist_eco = $(DESIGN_DIR)/6_eco.v
equiv_record_route = $(DESIGN_DIR)/5_route.record
equiv_record_eco = $(DESIGN_DIR)/6_eco.record
EQUIV_FINAL_NETLIST = $(equiv_netlist_$(EQUIV_STAGE))
ifeq ($(EQUIV_FINAL_NETLIST),)
$(error EQUIV_STAGE is route or eco, not $(EQUIV_STAGE))
endif

EQUIV_FINAL_INPUTS = $(EQUIV_FINAL_NETLIST) $(equiv_record_$(EQUIV_STAGE)) $(DESIGN_DIR)/synth.record \
	$(RTL_FILES) $(EQUIV_FINAL_FILES) $(KIT_DIR)/kit.tcl

equiv-final: $(EQUIV_STAGE)
	$(call stage,$(DESIGN_DIR)/equiv_final.record,$(EQUIV_FINAL_INPUTS),$(EQUIV_FINAL_DIR)/report.json,$(EQUIV_FINAL_RUN))

# The check must fail on a copy of the routed netlist with det_valid inverted at the port
EQUIV_FINAL_BAD_DIR = $(DESIGN_DIR)/equiv_final_bad

equiv-final-bad: $(EQUIV_STAGE)
	@rm -rf $(EQUIV_FINAL_BAD_DIR) && mkdir -p $(EQUIV_FINAL_BAD_DIR); \
	python3 tests/cases/invert_output.py $(EQUIV_FINAL_NETLIST) $(EQUIV_FINAL_BAD_DIR)/inverted.v det_valid; \
	$(call equiv_final_bad_run,$(EQUIV_FINAL_BAD_DIR)/inverted.v,$(EQUIV_FINAL_BAD_DIR)/check,det_valid)
