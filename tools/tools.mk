# Tool commands and options, for the root Makefile

# Synthesis
SYNTH_FILES := tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTH_LOG = $(DESIGN_DIR)/synth.log
SYNTH_RUN = : $(SYNTH_VERSION); \
	gatesyn tools/synth.tcl $(KIT_DIR)/kit.tcl $(RTL_LIST) $(FUNC_SDC) $(DESIGN_DIR) $(THREADS) $(TOP) '$(RTL_DEFINES)' \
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
	tclsh tools/eqcheck_job.tcl $(KIT_DIR)/kit.tcl $(DESIGN_DIR)/ref.found $(THREADS) $(TOP) > $(EQUIV_DIR)/job.yaml; \
	cd "$$(realpath $(EQUIV_DIR))"; \
	eqcheck --config job.yaml > eqcheck.out 2>&1 || { grep -m 3 'Verdict' eqcheck.out || tail -n 20 eqcheck.out; exit 1; }; \
	grep -m 1 'Verdict' eqcheck.out

# Place and route, with OpenROAD's command line and Tcl
PNR_VERSION := $(shell laypnr --version 2>/dev/null)
PNR = laypnr -no_init -threads $(THREADS) -exit

# The router's extraction refuses a layout in which a net's metal touches another net's, and says so
PNR_SHORT_MESSAGE := touches metal of another net

# Simulation: four-state runs, and Verilator's options and harnesses
SIM_VERSION := $(shell poppy --version 2>/dev/null)
SIM = poppy sim
SIM_VERILATE = poppy verilate

# Commands that the checks require on the path
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck

# Equivalence of the routed netlist with the RTL, with scan held off. The reference is written
# again without scan_out, and a copy of the netlist loses that port too, because the RTL ties
# scan_out to 0 while the chains drive it.
EQUIV_FINAL_FILES := tools/eqcheck_final_job.tcl scripts/remove_output_port.py
EQUIV_FINAL_DIR = $(DESIGN_DIR)/equiv_final

# $(call equiv_final_setup,NETLIST,FOLDER): the reference, the netlist copy and the job in FOLDER
equiv_final_setup = : $(EQUIV_VERSION) $(SYNTH_VERSION); \
	rm -rf $(2) && mkdir -p $(2)/in; \
	libraries=$$(echo 'source $(KIT_DIR)/kit.tcl; puts [join [lmap file $$SLOW_LIB_FILES {list --lib $$file}]]' | tclsh); \
	gatesyn ref --top $(TOP) $(foreach define,$(RTL_DEFINES),-D $(define)) $$libraries -f $(RTL_LIST) --remove-port scan_out --threads $(THREADS) \
	  -o $(2)/in/ref.v --findings $(2)/ref.found > $(2)/ref.log 2>&1 || { tail -n 20 $(2)/ref.log; exit 1; }; \
	python3 scripts/remove_output_port.py $(1) scan_out $(2)/in/final.v; \
	cp -r $(DESIGN_DIR)/hints $(2)/in/; \
	tclsh tools/eqcheck_final_job.tcl $(KIT_DIR)/kit.tcl $(2)/ref.found $(THREADS) $(TOP) > $(2)/job.yaml; \
	cd "$$(realpath $(2))"

EQUIV_FINAL_RUN = $(call equiv_final_setup,$(EQUIV_FINAL_NETLIST),$(EQUIV_FINAL_DIR)); \
	eqcheck --config job.yaml > eqcheck.out 2>&1 || { grep -m 3 'Verdict' eqcheck.out || tail -n 20 eqcheck.out; exit 1; }; \
	grep -m 1 'Verdict' eqcheck.out

# $(call equiv_final_bad_run,NETLIST,FOLDER,PORT): succeeds only where the check ends in exit 1,
# not equivalent, with a difference at PORT. No answer (exit 2) or a refused input is a failure.
equiv_final_bad_run = ( $(call equiv_final_setup,$(1),$(2)); \
	status=0; eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	grep -m 1 'Verdict' eqcheck.out || tail -n 20 eqcheck.out; \
	if [ $$status -ne 1 ]; then echo "the equivalence check ended in exit $$status on $(1), not 1" >&2; exit 1; fi; \
	grep -m 1 'Found difference for PO: $(3) ' eqcheck.log \
	  || { echo "the equivalence check failed $(1), but not at $(3)" >&2; exit 1; } )

# Clock tree: bound the skew, which the tree builder otherwise spends on timing
CTS_TOOL_ARGS := -max_skew 0.45

# Metal-only change: the detailed router mends antennas with metal bridges alone, since a diode or
# a repeater would change the base layers
CHANGE_ROUTE_ARGS := -bridge_antennas
