# Runs at commit f829a84 (release 1.5); the build and CI no longer use it
# Metal-only changes on the signed-off layout, included by the root Makefile after the layout
# stages. A change lives in eco/CHANGE/ and is built in build/LEVEL/eco_CHANGE/, and its targets
# carry its name (rehearsal, rehearsal-checks, rehearsal-signoff and so on).

CHANGE := rehearsal
CHANGE_BASE := $(DESIGN_DIR)
CHANGE_SOURCE := eco/$(CHANGE)
CHANGE_DIR := $(DESIGN_DIR)/eco_$(CHANGE)
CHANGE_COPY := $(CHANGE_DIR)/src
CHANGE_LOGS := $(CHANGE_DIR)/logs
CHANGE_CONFIG := signoff/$(LEVEL)_$(CHANGE).toml
CHANGE_NETLIST := $(CHANGE_DIR)/$(CHANGE).v
CHANGE_CHAINS := $(CHANGE_DIR)/$(CHANGE)_scan_chains.txt
ifneq ($(wildcard $(CHANGE_SOURCE)/change.patch),)
$(shell mkdir -p $(CHANGE_LOGS))
endif

.PHONY: $(CHANGE)-source $(CHANGE)-synth $(CHANGE)-plan $(CHANGE) $(CHANGE)-checks $(CHANGE)-checks-bad $(CHANGE)-equiv \
	$(CHANGE)-revision $(CHANGE)-bench $(CHANGE)-scan $(CHANGE)-signoff $(CHANGE)-unit $(CHANGE)-unit-bad $(CHANGE)-bench-bad \
	$(CHANGE)-release-compare $(CHANGE)-supply-bad $(CHANGE)-mutants $(CHANGE)-mutants-bad

# Patched copy of the RTL, the testbench, the model, the vectors and the unit tests, with its file
# list and design file. The patch must apply exactly, so that it never lands on files that it was
# not written for.
CHANGE_COPIED := rtl tb model tests/cases tests/unit
CHANGE_COPIED_FILES := $(shell find $(filter-out rtl,$(CHANGE_COPIED)) -type f -not -path '*/__pycache__/*' 2>/dev/null | sort)
CHANGE_SOURCE_INPUTS = $(CHANGE_SOURCE)/change.patch eco/copy_design.py $(RTL_FILES) $(CHANGE_COPIED_FILES) $(DESIGN_FILE)
CHANGE_SOURCE_OUTPUTS = $(CHANGE_COPY)/rtl/files.f $(CHANGE_COPY)/design.json
CHANGE_SOURCE_RUN = rm -rf $(CHANGE_COPY) && mkdir -p $(CHANGE_COPY)/tests && cp -r rtl tb model $(CHANGE_COPY)/ \
	  && cp -r tests/cases tests/unit $(CHANGE_COPY)/tests/ && rm -rf $(CHANGE_COPY)/model/__pycache__; \
	patch -p1 --fuzz=0 --forward --no-backup-if-mismatch -d $(CHANGE_COPY) -i $(abspath $(CHANGE_SOURCE)/change.patch) \
	  > $(CHANGE_LOGS)/patch.log 2>&1 || { cat $(CHANGE_LOGS)/patch.log; exit 1; }; \
	sed 's/^/patch: /' $(CHANGE_LOGS)/patch.log; \
	python3 eco/copy_design.py $(DESIGN_FILE) $(CHANGE_COPY)

$(CHANGE)-source:
	$(call stage,$(CHANGE_DIR)/source.record,$(CHANGE_SOURCE_INPUTS),$(CHANGE_SOURCE_OUTPUTS),$(CHANGE_SOURCE_RUN))

# Synthesis of the patched copy, the netlist that sign-off's equivalence takes after a change of
# function
$(CHANGE)-synth: private RTL_LIST := $(CHANGE_COPY)/rtl/files.f
$(CHANGE)-synth: private DESIGN_DIR := $(CHANGE_DIR)/synth
$(CHANGE)-synth: $(CHANGE)-source kit
	@mkdir -p $(CHANGE_DIR)/synth
	$(call stage,$(CHANGE_DIR)/synth.record,$(CHANGE_DIR)/source.record $(SYNTH_FILES) $(FUNC_SDC) /opt/signoff/sdc.tcl \
		$(KIT_DIR)/kit.tcl $(KIT_DIR)/kit.record,$(CHANGE_DIR)/synth/synth.v,$(SYNTH_RUN))

# A change may first search the base netlist for the nets that it takes and write its gate list.
# The search runs again with other vectors and must give the same list.
CHANGE_FINDER := $(wildcard $(CHANGE_SOURCE)/find_terms.py)
CHANGE_PLAN := $(if $(CHANGE_FINDER),$(CHANGE_DIR)/$(CHANGE).plan.tsv)
CHANGE_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CHANGE_PLAN_RUN = python3 $(CHANGE_FINDER) $(DESIGN_DIR)/6_eco.v $(CHANGE_LIBERTY) $(CHANGE_PLAN) > $(CHANGE_LOGS)/plan.log 2>&1 \
	  || { cat $(CHANGE_LOGS)/plan.log; exit 1; }; \
	python3 $(CHANGE_FINDER) $(DESIGN_DIR)/6_eco.v $(CHANGE_LIBERTY) $(CHANGE_DIR)/plan_check.tsv --seed 7 --vectors 16384 \
	  > $(CHANGE_LOGS)/plan_check.log 2>&1 || { cat $(CHANGE_LOGS)/plan_check.log; exit 1; }; \
	diff <(grep -v '^\#' $(CHANGE_PLAN)) <(grep -v '^\#' $(CHANGE_DIR)/plan_check.tsv) \
	  || { echo "$(CHANGE): the search gave another gate list on other vectors" >&2; exit 1; }; \
	tail -n 1 $(CHANGE_LOGS)/plan.log

$(CHANGE)-plan: eco
	$(if $(CHANGE_FINDER),$(call stage,$(CHANGE_DIR)/plan.record,$(CHANGE_FINDER) $(DESIGN_DIR)/6_eco.v $(DESIGN_DIR)/6_eco.record \
		$(CHANGE_LIBERTY),$(CHANGE_PLAN),$(CHANGE_PLAN_RUN)),@:)

# The change on the base layout after the ECO stage, then its GDS
CHANGE_ENV = $(ROUTE_ENV) BASE=$(DESIGN_DIR)/6_eco.odb CHANGE=$(CHANGE) CHANGE_DIR=$(CHANGE_DIR) \
	CHANGE_EDITS=$(CHANGE_SOURCE)/edits.tcl SCAN_CHAINS=$(DESIGN_DIR)/3_scan_chains.txt \
	CHANGE_PLAN=$(CHANGE_PLAN) CHANGE_ROUTE_ARGS='$(CHANGE_ROUTE_ARGS)'
CHANGE_INPUTS = eco/change.tcl $(CHANGE_SOURCE)/edits.tcl $(TIMING_INPUTS) $(DESIGN_DIR)/6_eco.odb \
	$(DESIGN_DIR)/6_eco.record $(DESIGN_DIR)/3_scan_chains.txt $(CHANGE_PLAN)
CHANGE_OUTPUTS = $(CHANGE_DIR)/$(CHANGE).odb $(CHANGE_DIR)/$(CHANGE).def $(CHANGE_NETLIST) $(CHANGE_CHAINS) \
	$(CHANGE_DIR)/$(CHANGE).summary.txt $(CHANGE_DIR)/$(CHANGE).timing.txt $(CHANGE_DIR)/$(CHANGE).nets.tsv \
	$(CHANGE_DIR)/$(CHANGE).clones.txt
ifeq ($(PNR),)
change_run = echo "layout: tools/tools.mk sets no PNR command" >&2; exit 1
else
change_run = : $(PNR_VERSION); $(CHANGE_ENV) $(PNR) eco/change.tcl > $(CHANGE_LOGS)/$(CHANGE).log 2>&1 \
	|| { tail -n 20 $(CHANGE_LOGS)/$(CHANGE).log; exit 1; }; \
	grep -E '^$(CHANGE): ' $(CHANGE_LOGS)/$(CHANGE).log
endif

$(CHANGE): eco $(CHANGE)-plan
	$(call stage,$(CHANGE_DIR)/$(CHANGE).record,$(CHANGE_INPUTS),$(CHANGE_OUTPUTS),$(change_run))
	$(call stage,$(CHANGE_DIR)/gds.record,flow/gds.py $(CHANGE_DIR)/$(CHANGE).def $(CHANGE_DIR)/$(CHANGE).record,\
		$(CHANGE_DIR)/$(CHANGE).gds,$(call gds_run,$(CHANGE_DIR)/$(CHANGE).def,$(CHANGE_DIR)/$(CHANGE).gds,$(CHANGE)_gds))

# The project's own checks of the change: equivalence of its netlist with the patched RTL, its
# revision ties against the patched RTL, the testbench on the patched copy, and the scan shift
# through every chain of its netlist
$(CHANGE)-checks: $(CHANGE)-equiv $(CHANGE)-revision $(CHANGE)-bench $(CHANGE)-scan

# The equivalence checker finds no partner for a cloned register and then gives no answer, so it
# compares a copy of the netlist with each clone folded back into its register. The clones
# themselves are proved in sign-off's equivalence and RTL checks. The search follows the stages
# of the patched copy's synthesis, whose revision is the change's.
CHANGE_CLONES := $(CHANGE_DIR)/$(CHANGE).clones.txt
CHANGE_FOLDED := $(CHANGE_DIR)/$(CHANGE)_folded.v
fold_run = python3 eco/fold_clones.py $(CHANGE_NETLIST) $(CHANGE_CLONES) $(CHANGE_FOLDED)

$(CHANGE)-equiv: private RTL_LIST := $(CHANGE_COPY)/rtl/files.f
$(CHANGE)-equiv: private DESIGN_DIR := $(CHANGE_DIR)/synth
$(CHANGE)-equiv: private EQUIV_FINAL_NETLIST := $(CHANGE_FOLDED)
$(CHANGE)-equiv: private EQUIV_FINAL_DIR := $(CHANGE_DIR)/equiv_final
$(CHANGE)-equiv: $(CHANGE)-synth $(CHANGE)
	$(call stage,$(CHANGE_DIR)/equiv_final.record,$(CHANGE_DIR)/synth.record $(CHANGE_DIR)/$(CHANGE).record eco/fold_clones.py \
		$(EQUIV_FINAL_FILES) $(KIT_DIR)/kit.tcl,$(CHANGE_DIR)/equiv_final/report.json,$(fold_run); $(EQUIV_FINAL_RUN))

$(CHANGE)-revision: $(CHANGE)-source $(CHANGE)
	python3 scripts/check_revision.py $(CHANGE_NETLIST) --rtl $(CHANGE_COPY)/rtl/cfg_regs.sv

# The testbench runs in sign-off, here on the patched copy that the change's design file names
$(CHANGE)-bench: $(CHANGE)-source
	@mkdir -p $(BUILD)/signoff
	signoff run $(CHANGE_CONFIG) --only bench --out $(BUILD)/signoff/$(LEVEL)-$(CHANGE)-bench -j 4 \
	  > $(BUILD)/signoff/$(LEVEL)-$(CHANGE)-bench.log 2>&1 || { tail -n 30 $(BUILD)/signoff/$(LEVEL)-$(CHANGE)-bench.log; exit 1; }
	@tail -n 1 $(BUILD)/signoff/$(LEVEL)-$(CHANGE)-bench.log

# Unit tests that the patch adds to tests/unit/, each run in the copy against the copy's RTL with the
# level's lane count and defines
CHANGE_UNIT_DIR = $(abspath $(CHANGE_DIR))/unit

$(CHANGE)-unit: $(CHANGE)-source
	@mkdir -p $(CHANGE_UNIT_DIR); units=$$(cd $(CHANGE_COPY)/tests/unit && for unit in */Makefile; do \
	  [ -e $(CURDIR)/tests/unit/$$unit ] || echo $${unit%/Makefile}; done); \
	[ -n "$$units" ] || { echo "$(CHANGE)-unit: the patch of $(CHANGE) adds no unit test" >&2; exit 1; }; \
	for unit in $$units; do \
	  $(MAKE) -s -C $(CHANGE_COPY)/tests/unit/$$unit run BUILD=$(CHANGE_UNIT_DIR)/$$unit LANES=$(LANES) DEFINES='$(RTL_DEFINES)' \
	    > $(CHANGE_LOGS)/unit_$$unit.log 2>&1 || { tail -n 30 $(CHANGE_LOGS)/unit_$$unit.log; exit 1; }; \
	  grep -H 'unit test: PASS' $(CHANGE_LOGS)/unit_$$unit.log; \
	done

# The status counter test must fail on the base cfg_regs, whose counters have no lost-count flag
CHANGE_UNIT_BAD := $(CHANGE_COPY)/tests/unit/status_counters
CHANGE_UNIT_BAD_MESSAGE := LATE_COUNT after 65535 + 1: 0x05 reads 0000ffff

$(CHANGE)-unit-bad: $(CHANGE)-source
	@[ -f $(CHANGE_UNIT_BAD)/Makefile ] || { echo "$(CHANGE)-unit-bad: the copy has no $(CHANGE_UNIT_BAD)" >&2; exit 1; }
	@mkdir -p $(CHANGE_UNIT_DIR); log=$(CHANGE_LOGS)/unit_bad.log; \
	if $(MAKE) -s -C $(CHANGE_UNIT_BAD) run BUILD=$(CHANGE_UNIT_DIR)/status_counters_bad LANES=$(LANES) \
	    REGS=$(abspath rtl/cfg_regs.sv) > $$log 2>&1; then \
	  cat $$log; echo "$(CHANGE)-unit-bad: the unit test passed the base cfg_regs" >&2; exit 1; \
	fi; \
	grep -m 1 '$(CHANGE_UNIT_BAD_MESSAGE)' $$log \
	  || { tail -n 30 $$log; echo "$(CHANGE)-unit-bad: the unit test failed, but not on '$(CHANGE_UNIT_BAD_MESSAGE)'" >&2; exit 1; }; \
	grep -m 1 'unit test: FAIL' $$log

# The copy's counters run must fail on the base RTL, whose GAP_COUNT counts in standby: its first
# GAP_COUNT read, after ADC gaps with no root gate open, must not give 0
CHANGE_BENCH_BAD_DIR = $(abspath $(CHANGE_DIR))/bench_bad
CHANGE_BENCH_BAD_MESSAGE := does not match response 5 050400000000

$(CHANGE)-bench-bad: $(CHANGE)-source
	@[ -d $(CHANGE_COPY)/tests/cases/$(LEVEL)/counters ] || { echo "$(CHANGE)-bench-bad: the copy has no counters run" >&2; exit 1; }
	@if BENCH_CASES=$(CHANGE_COPY)/tests/cases/$(LEVEL) BENCH_INCLUDE=$(CHANGE_COPY)/tb BENCH_BUILD=$(CHANGE_BENCH_BAD_DIR) \
	    LEVEL=$(LEVEL) tb/run_bench.sh counters > $(CHANGE_LOGS)/bench_bad.log 2>&1; then \
	  cat $(CHANGE_LOGS)/bench_bad.log; echo "$(CHANGE)-bench-bad: the counters run passed the base RTL" >&2; exit 1; \
	fi; \
	grep -m 1 '$(CHANGE_BENCH_BAD_MESSAGE)' $(CHANGE_BENCH_BAD_DIR)/counters.log \
	  || { cat $(CHANGE_LOGS)/bench_bad.log; echo "$(CHANGE)-bench-bad: the counters run failed, but not on '$(CHANGE_BENCH_BAD_MESSAGE)'" >&2; exit 1; }

# Hand-written mutants of the change's new logic in $(CHANGE_SOURCE)/mutants/, each applied to a fresh
# copy of the patched copy and run against the test that kills.tsv names for it. Every mutant must
# apply and be killed with its expected message.
CHANGE_MUTANTS := $(CHANGE_SOURCE)/mutants
CHANGE_MUTANTS_RUN = python3 eco/run_mutants.py $(CHANGE_COPY) $(1) $(2) --level $(LEVEL) --lanes $(LANES) \
	--defines '$(RTL_DEFINES)'

$(CHANGE)-mutants: $(CHANGE)-source
	@[ -f $(CHANGE_MUTANTS)/kills.tsv ] || { echo "$(CHANGE)-mutants: $(CHANGE) has no $(CHANGE_MUTANTS)/kills.tsv" >&2; exit 1; }
	@$(call CHANGE_MUTANTS_RUN,$(CHANGE_MUTANTS),$(CHANGE_DIR)/mutants) > $(CHANGE_LOGS)/mutants.log 2>&1; code=$$?; \
	cat $(CHANGE_LOGS)/mutants.log; exit $$code

# The mutant run must fail on a table with a mutant that its test lets live, a mutant that its test
# kills with another message, and a patch whose context no longer matches the copy. The three are
# made from revision 0x02's mutants: the status counter unit test drives gap_inc at the ports of
# cfg_regs, so the gap rule's mutant in jerez_chn.sv lives through it.
CHANGE_MUTANTS_BAD := $(CHANGE_DIR)/mutants_bad

$(CHANGE)-mutants-bad: $(CHANGE)-source
	@table=$(CHANGE_MUTANTS_BAD)/table; rm -rf $(CHANGE_MUTANTS_BAD) && mkdir -p $$table; \
	cp $(CHANGE_MUTANTS)/gap_without_root_gate.patch $$table/survivor.patch && \
	cp $(CHANGE_MUTANTS)/old_revision.patch $$table/wrong_message.patch && \
	sed '0,/^ /s/^ /  /' $(CHANGE_MUTANTS)/gap_set_early.patch > $$table/not_applied.patch || exit 1; \
	printf 'survivor\tunit status_counters\tunit test: FAIL\nwrong_message\tunit status_counters\tno such message\nnot_applied\tbench counters\tBENCH FAIL\n' \
	  > $$table/kills.tsv; \
	if $(call CHANGE_MUTANTS_RUN,$$table,$(CHANGE_MUTANTS_BAD)/work) > $(CHANGE_MUTANTS_BAD)/mutants.log 2>&1; then \
	  cat $(CHANGE_MUTANTS_BAD)/mutants.log; echo "$(CHANGE)-mutants-bad: the mutant run passed its bad table" >&2; exit 1; \
	fi; \
	for expected in '^SURVIVED +survivor:' '^WRONG FAIL +wrong_message:' '^NOT APPLIED +not_applied:' '^mutants: FAIL, 0 of 3 killed'; do \
	  grep -E "$$expected" $(CHANGE_MUTANTS_BAD)/mutants.log \
	    || { cat $(CHANGE_MUTANTS_BAD)/mutants.log; echo "$(CHANGE)-mutants-bad: no line '$$expected'" >&2; exit 1; }; \
	done

$(CHANGE)-scan: $(CHANGE)
	$(SCAN_CHECK) --netlist $(CHANGE_NETLIST) --chains $(CHANGE_CHAINS) --work $(CHANGE_DIR)/scan --name "scan-check $(CHANGE)"

# The equivalence and the revision check must fail on the base netlist, whose revision is not
# stepped, against the patched RTL. The equivalence checker cannot reach an ID read from reset
# within its budget, so this case ends in no answer (exit 2) rather than a difference; it must
# not pass. The scan shift must fail on the change's netlist with the base chain list, which
# lacks the flop that the change stitched in, and on a copy of that netlist in which an idle
# spare flop's output has a net but the flop is on no chain.
$(CHANGE)-checks-bad: private RTL_LIST := $(CHANGE_COPY)/rtl/files.f
$(CHANGE)-checks-bad: private DESIGN_DIR := $(CHANGE_DIR)/synth
$(CHANGE)-checks-bad: private EQUIV_FINAL_NETLIST := $(CHANGE_BASE)/6_eco.v
$(CHANGE)-checks-bad: private EQUIV_FINAL_DIR := $(CHANGE_DIR)/equiv_final_bad
$(CHANGE)-checks-bad: $(CHANGE)-synth $(CHANGE)
	@if ( $(EQUIV_FINAL_RUN) ) > $(CHANGE_LOGS)/equiv_bad.log 2>&1; then \
	  cat $(CHANGE_LOGS)/equiv_bad.log; echo "the equivalence passed the base netlist against the patched RTL" >&2; exit 1; \
	fi; \
	tail -n 2 $(CHANGE_LOGS)/equiv_bad.log
	@if python3 scripts/check_revision.py $(CHANGE_BASE)/6_eco.v --rtl $(CHANGE_COPY)/rtl/cfg_regs.sv \
	  > $(CHANGE_LOGS)/revision_bad.log 2>&1; then \
	  cat $(CHANGE_LOGS)/revision_bad.log; echo "the revision check passed the base netlist against the patched RTL" >&2; exit 1; \
	fi; \
	grep '^FAIL bit [01]:' $(CHANGE_LOGS)/revision_bad.log
	@bad=$(CHANGE_DIR)/scan_bad; rm -rf $$bad; mkdir -p $$bad; \
	python3 tests/cases/use_spare_flop.py $(CHANGE_NETLIST) $$bad/used_spare.v; \
	for case in "base_chains:--netlist $(CHANGE_NETLIST) --chains $(CHANGE_BASE)/3_scan_chains.txt:flops in the netlist and [0-9]+ in the chain list" \
	    "used_spare:--netlist $$bad/used_spare.v --chains $(CHANGE_CHAINS):scan flops on no chain, such as spare_"; do \
	  name=$${case%%:*}; rest=$${case#*:}; source=$${rest%%:*}; expected=$${rest#*:}; \
	  if $(SCAN_CHECK) $$source --work $$bad/$$name --name "scan-check $(CHANGE) $$name" > $$bad/$$name.log 2>&1; then \
	    cat $$bad/$$name.log; echo "scan-check passed the bad case $$name" >&2; exit 1; \
	  fi; \
	  grep -E "$$expected" $$bad/$$name.log || { cat $$bad/$$name.log; echo "scan-check failed $$name, but not on '$$expected'" >&2; exit 1; }; \
	done

# Sign-off of the change with its own configuration, into its own folder. The rehearsal is judged
# by the checks that a change of wiring touches; a released change runs the whole command, with
# its record.
CHANGE_CHECKS_rehearsal := frozen,equiv,rtl,routing,antenna,clocks,electrical,slack,drc,lvs
CHANGE_CHECKS = $(CHANGE_CHECKS_$(CHANGE))
CHANGE_SIGNOFF_JOBS := 4
CHANGE_SIGNOFF_OUT := $(BUILD)/signoff/$(LEVEL)-$(CHANGE)

$(CHANGE)-signoff: $(CHANGE) $(CHANGE)-synth
	@mkdir -p $(BUILD)/signoff
	signoff run $(CHANGE_CONFIG) $(if $(CHANGE_CHECKS),--only $(CHANGE_CHECKS),--record) --out $(CHANGE_SIGNOFF_OUT) -j $(CHANGE_SIGNOFF_JOBS) \
	  > $(CHANGE_SIGNOFF_OUT).log 2>&1 || { tail -n 40 $(CHANGE_SIGNOFF_OUT).log; exit 1; }
	@tail -n 1 $(CHANGE_SIGNOFF_OUT).log

# The change stage must stop on edits that cut a supply net's special wire, before it routes
CHANGE_SUPPLY_BAD := $(CHANGE_DIR)/supply_bad
$(CHANGE)-supply-bad: eco
	@rm -rf $(CHANGE_SUPPLY_BAD) && mkdir -p $(CHANGE_SUPPLY_BAD)
	@if $(CHANGE_ENV) CHANGE_DIR=$(CHANGE_SUPPLY_BAD) CHANGE_EDITS=tests/cases/cut_supply_wire.tcl SCAN_CHAINS=$(DESIGN_DIR)/3_scan_chains.txt \
	    $(PNR) eco/change.tcl > $(CHANGE_SUPPLY_BAD)/change.log 2>&1; then \
	  echo "the change stage went on after a supply wire was cut" >&2; exit 1; \
	fi
	@grep -E 'the edits changed the supply wires \(1 shapes gone, 0 added\)' $(CHANGE_SUPPLY_BAD)/change.log \
	  || { tail -n 20 $(CHANGE_SUPPLY_BAD)/change.log; echo "the change stage failed, but not on the cut supply wire" >&2; exit 1; }
	@rm -rf $(CHANGE_SUPPLY_BAD)

# A released change against the hashes of its release (CHANGE_RELEASE_HASHES of the level file)
$(CHANGE)-release-compare: $(CHANGE) $(CHANGE)-synth
	scripts/release_compare.sh $(CHANGE_DIR) $(CHANGE_RELEASE_HASHES)

include flow/change_views.mk
include flow/change_checks.mk
