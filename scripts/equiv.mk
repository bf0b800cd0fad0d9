# Equivalence of the routed netlist with the RTL, included by scripts/checks.mk

.PHONY: equiv-final equiv-final-bad

EQUIV_FINAL_INPUTS = $(DESIGN_DIR)/final.v $(DESIGN_DIR)/5_route.record $(DESIGN_DIR)/synth.record \
	$(RTL_FILES) $(EQUIV_FINAL_FILES) $(KIT_DIR)/kit.tcl

equiv-final: route
	$(call stage,$(DESIGN_DIR)/equiv_final.record,$(EQUIV_FINAL_INPUTS),$(EQUIV_FINAL_DIR)/report.json,$(EQUIV_FINAL_RUN))

# The check must fail on a copy of the routed netlist with det_valid inverted at the port
EQUIV_FINAL_BAD_DIR = $(DESIGN_DIR)/equiv_final_bad

equiv-final-bad: route
	@rm -rf $(EQUIV_FINAL_BAD_DIR) && mkdir -p $(EQUIV_FINAL_BAD_DIR); \
	python3 tests/cases/invert_output.py $(DESIGN_DIR)/final.v $(EQUIV_FINAL_BAD_DIR)/inverted.v det_valid; \
	$(call equiv_final_bad_run,$(EQUIV_FINAL_BAD_DIR)/inverted.v,$(EQUIV_FINAL_BAD_DIR)/check,det_valid)
