# Runs at commit f829a84 (release 1.5); the build and CI no longer use it
# The base's own checks on the layout of a metal-only change, included at the end of flow/eco.mk

CHANGE_DB := $(CHANGE_DIR)/$(CHANGE).odb
CHANGE_DEF := $(CHANGE_DIR)/$(CHANGE).def
CHANGE_GDS := $(CHANGE_DIR)/$(CHANGE).gds
CHANGE_SUMMARY := $(CHANGE_DIR)/$(CHANGE).summary.txt
CHANGE_MEASURE_DIR := $(CHANGE_DIR)/measure
CHANGE_SIM_DIR := $(CHANGE_DIR)/sim_checks
BASE_MEASURE_DIR := $(DESIGN_DIR)/measure

.PHONY: $(CHANGE)-own-checks $(CHANGE)-own-checks-bad $(CHANGE)-measure $(CHANGE)-measure-bad \
	$(CHANGE)-clock-skew $(CHANGE)-clock-skew-bad $(CHANGE)-clock-slew $(CHANGE)-clock-slew-bad \
	$(CHANGE)-idle-power $(CHANGE)-idle-power-bad $(CHANGE)-tm2-spacing $(CHANGE)-tm2-spacing-bad \
	$(CHANGE)-reset $(CHANGE)-reset-bad $(CHANGE)-spares $(CHANGE)-spares-bad

$(CHANGE)-own-checks: $(CHANGE)-measure $(CHANGE)-reset $(CHANGE)-spares $(CHANGE)-scan

# The scan shift's bad cases are in $(CHANGE)-checks-bad, with the equivalence's
$(CHANGE)-own-checks-bad: $(CHANGE)-measure-bad $(CHANGE)-reset-bad $(CHANGE)-spares-bad

$(CHANGE)-measure: $(CHANGE)-clock-skew $(CHANGE)-clock-slew $(CHANGE)-idle-power $(CHANGE)-tm2-spacing

$(CHANGE)-measure-bad: $(CHANGE)-clock-skew-bad $(CHANGE)-clock-slew-bad $(CHANGE)-idle-power-bad $(CHANGE)-tm2-spacing-bad

# The base's measurement targets, run again with the change's database, netlist and folder
change_measure = $(MAKE) -s --no-print-directory MEASURE_DIR=$(CHANGE_MEASURE_DIR) MEASURE_DB=$(CHANGE_DB) \
	MEASURE_DEF=$(CHANGE_DEF) MEASURE_NETLIST=$(CHANGE_NETLIST) MEASURE_TREE_DB=$(CHANGE_DB)

# $(call change_before_after,NAME): the base's verdict line beside the change's, from their logs.
# The base is measured again first, so its figure is that of the database the change started from.
change_before_after = $(MAKE) -s --no-print-directory $(subst _,-,$(1)) > /dev/null || true; \
	base=$(BASE_MEASURE_DIR)/$(1).log; \
	[ -f $$base ] || { echo "FAIL $(subst _,-,$(1)): no figure of the base in $$base"; exit 1; }; \
	[ $$base -nt $(DESIGN_DIR)/6_eco.odb ] || { echo "FAIL $(subst _,-,$(1)): $$base is older than $(DESIGN_DIR)/6_eco.odb"; exit 1; }; \
	echo "base:   $$(grep -E '^(PASS|FAIL) $(subst _,-,$(1)):' $$base)"; \
	echo "change: $$(grep -E '^(PASS|FAIL) $(subst _,-,$(1)):' $(CHANGE_MEASURE_DIR)/$(1).log)"

$(CHANGE)-clock-skew: $(CHANGE)
	@$(change_measure) clock-skew
	@$(call change_before_after,clock_skew)

# The base's bad case on the change's database: four delay cells ahead of one flop
$(CHANGE)-clock-skew-bad: $(CHANGE)
	@$(change_measure) clock-skew-bad

# Clock slew at every tree pin, against 105% of the base's worst of the same mode, clock and corner, since
# the change may reroute and load clock nets but must leave the tree no worse than the signed-off one
CLOCK_SLEW_INPUTS = scripts/clock_slew.tcl scripts/measure_timing.tcl scripts/parasitics.tcl $(FUNC_SDC) $(SHIFT_SDC) /opt/signoff/sdc.tcl $(KIT_DIR)/kit.tcl

# $(call clock_slew_reference,DB,NAME): the slews of a database, recorded to be judged against
clock_slew_reference = $(MEASURE_ENV) MEASURE_DB=$(1) MEASURE_REPORT=$(MEASURE_DIR)/$(2).txt $(PNR) scripts/clock_slew.tcl \
	> $(MEASURE_DIR)/$(2).log 2>&1 || { tail -n 20 $(MEASURE_DIR)/$(2).log; echo "FAIL clock-slew: no slews of $(1)"; exit 1; }; \
	grep '^clock-slew: recorded' $(MEASURE_DIR)/$(2).log

$(CHANGE)-clock-slew: private MEASURE_DIR := $(CHANGE_MEASURE_DIR)
$(CHANGE)-clock-slew: $(CHANGE)
	@mkdir -p $(CHANGE_MEASURE_DIR)
	@$(call measure_need,clock-slew,$(CHANGE_DB) $(DESIGN_DIR)/6_eco.odb $(KIT_DIR)/kit.tcl)
	$(call stage,$(CHANGE_MEASURE_DIR)/base_clock_slew.record,$(CLOCK_SLEW_INPUTS) $(DESIGN_DIR)/6_eco.odb,\
		$(CHANGE_MEASURE_DIR)/base_clock_slew.tsv,$(call clock_slew_reference,$(DESIGN_DIR)/6_eco.odb,base_clock_slew))
	@$(call measure_run,clock-slew,scripts/clock_slew.tcl,clock_slew,\
	  MEASURE_DB=$(CHANGE_DB) CLOCK_SLEW_REFERENCE=$(CHANGE_MEASURE_DIR)/base_clock_slew.tsv)

# The check must fail on the change's database with one clock leaf driven by the weakest buffer.
# That copy is timed from its placement, so the reference is the change's own database timed
# from its placement too, and the worst slew must lie on the weakened leaf.
$(CHANGE)-clock-slew-bad: private MEASURE_DIR := $(CHANGE_MEASURE_DIR)
$(CHANGE)-clock-slew-bad: $(CHANGE)
	@mkdir -p $(CHANGE_MEASURE_DIR)
	@$(call measure_need,clock-slew,$(CHANGE_DB) $(KIT_DIR)/kit.tcl)
	@for copy in unrouted:0 bad_weak_clock_leaf:1; do \
	  $(MEASURE_ENV) SOURCE_DB=$(CHANGE_DB) TARGET_DB=$(CHANGE_MEASURE_DIR)/$${copy%:*}.odb WEAKEN=$${copy#*:} \
	    $(PNR) tests/cases/weak_clock_leaf.tcl > $(CHANGE_MEASURE_DIR)/$${copy%:*}_make.log 2>&1 \
	    || { tail -n 20 $(CHANGE_MEASURE_DIR)/$${copy%:*}_make.log; exit 1; }; \
	done; grep '^weak clock leaf:' $(CHANGE_MEASURE_DIR)/bad_weak_clock_leaf_make.log
	@$(call clock_slew_reference,$(CHANGE_MEASURE_DIR)/unrouted.odb,unrouted_clock_slew)
	@( $(call measure_run,clock-slew,scripts/clock_slew.tcl,bad_weak_clock_leaf,\
	  MEASURE_DB=$(CHANGE_MEASURE_DIR)/bad_weak_clock_leaf.odb CLOCK_SLEW_REFERENCE=$(CHANGE_MEASURE_DIR)/unrouted_clock_slew.tsv) ) \
	  > /dev/null || true
	@$(call measure_bad,clock-slew,bad_weak_clock_leaf,[1-9][0-9]* of [0-9]+ cases)
	@awk '$$8 == "no" { sub(/,$$/, "", $$9); print $$9 }' $(CHANGE_MEASURE_DIR)/bad_weak_clock_leaf.txt \
	  | grep -F -x -f $(CHANGE_MEASURE_DIR)/bad_weak_clock_leaf.odb.pins \
	  || { echo "clock-slew failed the weak leaf's copy, but its worst slew is not on that leaf" >&2; exit 1; }
	@rm -f $(CHANGE_MEASURE_DIR)/unrouted.odb $(CHANGE_MEASURE_DIR)/bad_weak_clock_leaf.odb*

# Idle power and the gating share with the testbench of the patched copy and the vectors that its
# design file names, since the change's ID and counters differ from the base's
change_vectors = $$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['bench']['data'][0])" $(CHANGE_COPY)/design.json)

$(CHANGE)-idle-power: $(CHANGE)-source $(CHANGE)
	@vectors=$(change_vectors); \
	$(change_measure) idle-power ACTIVITY_BENCH=$(CHANGE_COPY)/tb/jerez_chn_tb.sv MEASURE_CASES=$$vectors
	@$(call change_before_after,idle_power)

$(CHANGE)-idle-power-bad: $(CHANGE)-source $(CHANGE)
	@vectors=$(change_vectors); \
	$(change_measure) idle-power-bad ACTIVITY_BENCH=$(CHANGE_COPY)/tb/jerez_chn_tb.sv MEASURE_CASES=$$vectors

# TopMetal2 spacing on the change's DEF as the base reads its own, and on the GDS written from it
$(CHANGE)-tm2-spacing: $(CHANGE)
	@$(change_measure) tm2-spacing
	@$(call measure_need,tm2-spacing,$(CHANGE_GDS))
	@status=0; $(TM2_SPACING) --gds $(CHANGE_GDS) > $(CHANGE_MEASURE_DIR)/tm2_spacing_gds.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL) tm2-spacing:' $(CHANGE_MEASURE_DIR)/tm2_spacing_gds.log || { cat $(CHANGE_MEASURE_DIR)/tm2_spacing_gds.log; status=1; }; \
	exit $$status

# The base's bad case on the change's DEF, and the same strap moved in a copy of its GDS
$(CHANGE)-tm2-spacing-bad: private MEASURE_DIR := $(CHANGE_MEASURE_DIR)
$(CHANGE)-tm2-spacing-bad: $(CHANGE)
	@$(change_measure) tm2-spacing-bad
	@$(call measure_need,tm2-spacing,$(CHANGE_GDS))
	@python3 tests/cases/crowd_top_metal_gds.py $(CHANGE_GDS) $(CHANGE_MEASURE_DIR)/bad_crowd_top_metal.gds
	@$(TM2_SPACING) --gds $(CHANGE_MEASURE_DIR)/bad_crowd_top_metal.gds > $(CHANGE_MEASURE_DIR)/bad_crowd_top_metal_gds.log 2>&1 || true
	@$(call measure_bad,tm2-spacing,bad_crowd_top_metal_gds,wide pairs closer)
	@rm -f $(CHANGE_MEASURE_DIR)/bad_crowd_top_metal.gds

# Four-state reset of the patched RTL and of the change's netlist with its chain list. The copy's
# file list names its files from the project root, and the check reads them from the folder above
# rtl/, so it gets a list with whole paths.
CHANGE_RESET_LIST := $(CHANGE_SIM_DIR)/rtl_files.f
change_reset_list = mkdir -p $(CHANGE_SIM_DIR); \
	sed -E 's|^(\+incdir\+)?([^/+])|\1$(CURDIR)/\2|' $(CHANGE_COPY)/rtl/files.f > $(CHANGE_RESET_LIST)

$(CHANGE)-reset: $(CHANGE)-source $(CHANGE)
	@$(change_reset_list)
	@$(MAKE) -s --no-print-directory reset-check STAGE=eco SIM_CHECK_DIR=$(CHANGE_SIM_DIR) RTL_LIST=$(CHANGE_RESET_LIST) \
	  reset_netlist_eco=$(CHANGE_NETLIST) SCAN_CHAINS=$(CHANGE_CHAINS)

# The base's bad case on the patched RTL: the output queue's valid flags lose their reset
$(CHANGE)-reset-bad: $(CHANGE)-source
	@bad=$(CHANGE_SIM_DIR)/reset_bad; rm -rf $$bad; mkdir -p $(CHANGE_SIM_DIR); \
	python3 tests/cases/drop_reset.py $(CHANGE_COPY)/rtl $$bad/rtl; \
	if $(RESET_CHECK) --rtl $$bad/rtl/files.f --work $$bad --name "reset-check $(CHANGE) no_reset" > $$bad/check.log 2>&1; then \
	  cat $$bad/check.log; echo "reset-check passed the patched RTL without the queue reset" >&2; exit 1; \
	fi; \
	grep "^failed: det_valid" $$bad/check.log || { cat $$bad/check.log; echo "reset-check failed, but not on det_valid" >&2; exit 1; }; \
	grep "^reset-check" $$bad/check.log

# Spare inventory after the change: every planned spare in its place, taken or free, the spares
# that drive loads exactly those that the change's summary names, and the reach of those left free
CHANGE_CHECK_SPARES = python3 scripts/check_spares.py --netlist $(CHANGE_NETLIST) --settings flow/spares.tcl \
	--pitch '$(SPARE_PITCH)' --kit $(KIT_DIR)/kit.tcl --core '$(CORE_AREA)' --taken $(CHANGE_SUMMARY)
CHANGE_SPARES_BAD := $(CHANGE_DIR)/spares_bad

$(CHANGE)-spares: $(CHANGE)
	$(CHANGE_CHECK_SPARES) --plan $(DESIGN_DIR)/3_spares.tsv $(CHANGE_DEF)

# The check must fail the change's layout with a taken spare removed, a taken spare moved by a
# site, a whole cluster gone from the layout and the plan, a free spare driving a load that the
# change does not name, and a free spare flop clocked from a leaf that a taken one filled, each on
# its own item
$(CHANGE)-spares-bad: $(CHANGE)
	@rm -rf $(CHANGE_SPARES_BAD) && mkdir -p $(CHANGE_SPARES_BAD)
	@taken=($$(grep -o -E '\bspare_[0-9]+_[0-9]+_[a-z]+[0-9]+\b' $(CHANGE_SUMMARY) | sort -u)); \
	[ $${#taken[@]} -gt 0 ] || { echo "$(CHANGE_SUMMARY) names no spare, so no taken spare can be removed" >&2; exit 1; }; \
	python3 tests/cases/remove_spare.py $(CHANGE_DEF) $(CHANGE_SPARES_BAD)/removed.def $${taken[0]}; \
	python3 tests/cases/move_spare.py $(CHANGE_DEF) $(CHANGE_SPARES_BAD)/moved.def $${taken[$${#taken[@]} - 1]}
	@python3 tests/cases/drop_cluster.py $(CHANGE_DEF) $(DESIGN_DIR)/3_spares.tsv $(CHANGE_SPARES_BAD)/hole.def \
	  $(CHANGE_SPARES_BAD)/hole.tsv
	@python3 tests/cases/take_spare.py $(CHANGE_DEF) $(CHANGE_SPARES_BAD)/taken.def
	@leaf=$$(grep -o -E 'clock_[a-z_]+ \S+, 7 sinks before' $(CHANGE_SUMMARY) | head -n 1 | cut -d' ' -f2 | tr -d ,); \
	[ -n "$$leaf" ] || { echo "$(CHANGE_SUMMARY) names no clock leaf that a spare flop filled" >&2; exit 1; }; \
	python3 tests/cases/crowd_clock_leaf.py $(CHANGE_DEF) $(CHANGE_SPARES_BAD)/crowded.def $$leaf
	@for case in "removed:$(DESIGN_DIR)/3_spares.tsv:^FAIL spares present: .* removed: spare_" \
	    "moved:$(DESIGN_DIR)/3_spares.tsv:^FAIL spares in place: .* moved: spare_" \
	    "hole:$(CHANGE_SPARES_BAD)/hole.tsv:^FAIL grid complete: .* holes at column" \
	    "taken:$(DESIGN_DIR)/3_spares.tsv:^FAIL spares taken: .* taken but not named: spare_" \
	    "crowded:$(DESIGN_DIR)/3_spares.tsv:^FAIL free slot on clock leaves: .* full: clknet_"; do \
	  name=$${case%%:*}; rest=$${case#*:}; plan=$${rest%%:*}; expected=$${rest#*:}; \
	  if $(CHANGE_CHECK_SPARES) --plan $$plan $(CHANGE_SPARES_BAD)/$$name.def > $(CHANGE_SPARES_BAD)/$$name.log 2>&1; then \
	    echo "check-spares passed the bad case $$name" >&2; exit 1; \
	  fi; \
	  grep -E "$$expected" $(CHANGE_SPARES_BAD)/$$name.log \
	    || { cat $(CHANGE_SPARES_BAD)/$$name.log; echo "check-spares failed $$name, but not on '$$expected'" >&2; exit 1; }; \
	done
	@rm -f $(CHANGE_SPARES_BAD)/*.def
