# Tool commands and options, for the root Makefile

# Synthesis
SYNTH_FILES := tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTH_LOG = $(DESIGN_DIR)/synth.log
SYNTH_RUN = : $(SYNTH_VERSION); \
	gatesyn tools/synth.tcl $(KIT_DIR)/kit.tcl $(RTL_LIST) $(FUNC_SDC) $(DESIGN_DIR) $(THREADS) \
	  > $(SYNTH_LOG) 2>&1 || { tail -n 20 $(SYNTH_LOG); exit 1; }; \
	if grep -n 'SDC-002' $(SYNTH_LOG); then echo "synthesis: a constraint was not applied" >&2; exit 1; fi; \
	grep -E '^synthesis:|FLOW-04[012]' $(SYNTH_LOG)

# Equivalence of the synthesized netlist with the RTL. eqcheck refuses inputs through a link and
# inputs in its working folder, so it runs in the real folder with copies one folder below.
EQUIV_FILES := tools/eqcheck_job.tcl
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)
EQUIV_DIR = $(DESIGN_DIR)/equiv
EQUIV_RUN = : $(EQUIV_VERSION); \
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in; \
	cp -r $(DESIGN_DIR)/synth.v $(DESIGN_DIR)/ref.v $(DESIGN_DIR)/ref.v.boxes $(DESIGN_DIR)/hints $(EQUIV_DIR)/in/; \
	tclsh tools/eqcheck_job.tcl $(KIT_DIR)/kit.tcl $(DESIGN_DIR)/ref.found $(THREADS) > $(EQUIV_DIR)/job.yaml; \
	cd "$$(realpath $(EQUIV_DIR))"; \
	eqcheck --config job.yaml > eqcheck.out 2>&1 || { grep -m 3 'Verdict' eqcheck.out || tail -n 20 eqcheck.out; exit 1; }; \
	grep -m 1 'Verdict' eqcheck.out

# Place and route, with OpenROAD's command line and Tcl
PNR_VERSION := $(shell laypnr --version 2>/dev/null)
PNR = laypnr -no_init -threads $(THREADS) -exit

# Simulation: four-state runs, and Verilator's options and harnesses
SIM_VERSION := $(shell poppy --version 2>/dev/null)
SIM = poppy sim
SIM_VERILATE = poppy verilate

# Commands that the checks require on the path
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck
