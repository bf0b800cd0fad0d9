# Targets of the specification that sign-off does not measure, on the signed-off database after
# the ECO stage, and layer RC on the route stage that it judges

MEASURE_DIR := $(DESIGN_DIR)/measure
MEASURE_RUN ?= $(DESIGN_DIR)
MEASURE_DB = $(MEASURE_RUN)/6_eco.odb
MEASURE_DEF = $(MEASURE_RUN)/6_eco.def
MEASURE_NETLIST = $(MEASURE_RUN)/6_eco.v
MEASURE_TREE_DB = $(MEASURE_RUN)/4_cts.odb
MEASURE_CASES ?= $(VECTORS)
$(shell mkdir -p $(MEASURE_DIR))

# The specification's targets
CLOCK_SKEW_NS := 0.6
CLOCK_INSERTION_NS := 3.0
IDLE_POWER_PCT := 15
GATED_FLOPS_PCT := 92
CAPACITANCE_MEDIAN_PCT := 5
CAPACITANCE_HIGH_PCT := 15
SLACK_ERROR_NS := 0.2

include tools/measure.mk

MEASURE_ENV = KIT_SETUP=$(KIT_DIR)/kit.tcl FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) MEASURE_DIR=$(MEASURE_DIR)

# $(call measure_need,CHECK,FILES): a missing input fails the check
measure_need = for file in $(2); do \
	  [ -f $$file ] || { echo "FAIL $(1): $$file is missing"; exit 1; }; \
	done

# $(call measure_run,CHECK,SCRIPT,NAME,SETTINGS): one script in the place and route tool, which must
# end with its verdict line, into NAME.log and its report NAME.txt
measure_run = status=0; $(MEASURE_ENV) MEASURE_REPORT=$(MEASURE_DIR)/$(3).txt $(4) $(PNR) $(2) > $(MEASURE_DIR)/$(3).log 2>&1 || status=$$?; \
	if ! grep -E '^(PASS|FAIL) $(1):' $(MEASURE_DIR)/$(3).log; then \
	  tail -n 20 $(MEASURE_DIR)/$(3).log; echo "FAIL $(1): no verdict, see $(MEASURE_DIR)/$(3).log"; status=1; \
	fi; exit $$status

# $(call measure_bad,CHECK,LOG,PATTERN): the check ran on a bad input, and must have failed on it
measure_bad = if grep -q '^PASS $(1):' $(MEASURE_DIR)/$(2).log; then \
	  echo "$(1) passed the bad input of $(2)" >&2; exit 1; \
	fi; \
	grep -E '^FAIL $(1):.*$(3)' $(MEASURE_DIR)/$(2).log || { echo "$(1) did not fail on $(3) with $(2)" >&2; exit 1; }

.PHONY: measure measure-bad clock-skew clock-skew-bad idle-power idle-power-bad layer-rc layer-rc-fit layer-rc-tail \
	layer-rc-bad layer-rc-cross layer-rc-cross-bad tm2-spacing tm2-spacing-bad worst-paths worst-paths-bad

measure: clock-skew idle-power layer-rc tm2-spacing

measure-bad: clock-skew-bad idle-power-bad layer-rc-bad tm2-spacing-bad worst-paths-bad

# Clock skew and insertion delay
CLOCK_SKEW_SETTINGS = CLOCK_SKEW_NS=$(CLOCK_SKEW_NS) CLOCK_INSERTION_NS=$(CLOCK_INSERTION_NS)

clock-skew:
	@$(call measure_need,clock-skew,$(MEASURE_DB) $(KIT_DIR)/kit.tcl)
	@$(call measure_run,clock-skew,scripts/clock_skew.tcl,clock_skew,MEASURE_DB=$(MEASURE_DB) $(CLOCK_SKEW_SETTINGS))

# The check must fail on a tree with four delay cells ahead of one flop
clock-skew-bad:
	@$(call measure_need,clock-skew,$(MEASURE_TREE_DB) $(KIT_DIR)/kit.tcl)
	@$(MEASURE_ENV) SOURCE_DB=$(MEASURE_TREE_DB) TARGET_DB=$(MEASURE_DIR)/bad_slow_clock_leaf.odb \
	  $(PNR) tests/cases/slow_clock_leaf.tcl > $(MEASURE_DIR)/bad_slow_clock_leaf_make.log 2>&1 \
	  || { tail -n 20 $(MEASURE_DIR)/bad_slow_clock_leaf_make.log; exit 1; }
	@( $(call measure_run,clock-skew,scripts/clock_skew.tcl,bad_slow_clock_leaf,\
	  MEASURE_DB=$(MEASURE_DIR)/bad_slow_clock_leaf.odb $(CLOCK_SKEW_SETTINGS)) ) > /dev/null || true
	@$(call measure_bad,clock-skew,bad_slow_clock_leaf,worst skew [1-9])

# Idle power against the workload at the typical corner, and the flops behind clock gates
IDLE_POWER_SETTINGS = IDLE_POWER_PCT=$(IDLE_POWER_PCT) GATED_FLOPS_PCT=$(GATED_FLOPS_PCT)

idle-power:
	@$(call measure_need,idle-power,$(MEASURE_DB) $(MEASURE_NETLIST) $(KIT_DIR)/kit.tcl)
	@$(call activity_run,workload,streaming,$(MEASURE_NETLIST),$(MEASURE_DIR)/activity)
	@$(call activity_run,idle,idle,$(MEASURE_NETLIST),$(MEASURE_DIR)/activity)
	@$(call measure_run,idle-power,scripts/idle_power.tcl,idle_power,\
	  MEASURE_DB=$(MEASURE_DB) ACTIVITY_DIR=$(MEASURE_DIR)/activity $(IDLE_POWER_SETTINGS))

# The check must fail on a database with every clock gate bypassed, on both figures, and refuse a
# workload dump whose time unit is 1000 times too long. Both take the activity of idle-power.
idle-power-bad:
	@$(call measure_need,idle-power,$(MEASURE_DB) $(MEASURE_DIR)/activity/workload.vcd $(MEASURE_DIR)/activity/idle.vcd)
	@$(MEASURE_ENV) SOURCE_DB=$(MEASURE_DB) TARGET_DB=$(MEASURE_DIR)/bad_bypass_clock_gates.odb \
	  $(PNR) tests/cases/bypass_clock_gates.tcl > $(MEASURE_DIR)/bad_bypass_clock_gates_make.log 2>&1 \
	  || { tail -n 20 $(MEASURE_DIR)/bad_bypass_clock_gates_make.log; exit 1; }
	@( $(call measure_run,idle-power,scripts/idle_power.tcl,bad_bypass_clock_gates,\
	  MEASURE_DB=$(MEASURE_DIR)/bad_bypass_clock_gates.odb ACTIVITY_DIR=$(MEASURE_DIR)/activity $(IDLE_POWER_SETTINGS)) ) \
	  > /dev/null || true
	@$(call measure_bad,idle-power,bad_bypass_clock_gates,missed: idle power. gated flops)
	@mkdir -p $(MEASURE_DIR)/bad_activity
	@python3 tests/cases/slow_workload_dump.py $(MEASURE_DIR)/activity/workload.vcd $(MEASURE_DIR)/bad_activity/workload.vcd
	@ln -sf ../activity/idle.vcd $(MEASURE_DIR)/bad_activity/idle.vcd
	@( $(call measure_run,idle-power,scripts/idle_power.tcl,bad_slow_workload,\
	  MEASURE_DB=$(MEASURE_DB) ACTIVITY_DIR=$(MEASURE_DIR)/bad_activity $(IDLE_POWER_SETTINGS)) ) > /dev/null || true
	@$(call measure_bad,idle-power,bad_slow_workload,det_valid switches [0-9.e+-]+ times per us)
	@rm -f $(MEASURE_DIR)/bad_activity/workload.vcd

# Layer RC: the route stage's estimate at global route against its own extraction, as the
# specification's layer RC section defines it, with the placement estimate of the same nets beside it
LAYER_RC_NETS = $(MEASURE_RUN)/5_route.rc_nets.tsv
LAYER_RC_SUMMARY = $(MEASURE_RUN)/5_route.summary.txt
LAYER_RC_SPEF = $(MEASURE_RUN)/5_route.spef
LAYER_RC_GLOBAL_DB = $(MEASURE_RUN)/5_1_grt.odb
LAYER_RC_SETTINGS = --median-pct $(CAPACITANCE_MEDIAN_PCT) --high-pct $(CAPACITANCE_HIGH_PCT) --slack-ns $(SLACK_ERROR_NS)
LAYER_RC_ROUTED_DB = $(MEASURE_RUN)/final.odb
LAYER_RC_ENV = $(MEASURE_ENV) MEASURE_DB=$(LAYER_RC_ROUTED_DB) LAYER_RC_TABLE=$(LAYER_RC_TABLE) LAYER_RC_SPEF=$(LAYER_RC_SPEF) \
	ROUTED_DB=$(LAYER_RC_ROUTED_DB) GLOBAL_DB=$(LAYER_RC_GLOBAL_DB)

# $(call layer_rc_judge,NETS,REPORT,PENDING): each figure on its own key of the pending list
layer_rc_judge = python3 scripts/layer_rc.py record --nets $(1) --summary $(LAYER_RC_SUMMARY) \
	--report $(MEASURE_DIR)/$(2).txt $(LAYER_RC_SETTINGS) --pending $(or $(3),signoff/pending) --key-suffix '$(LEVEL_SUFFIX)'
layer_rc_placement = $(LAYER_RC_ENV) RECORD_PREFIX=$(MEASURE_DIR)/layer_rc_placement \
	  $(PNR) scripts/layer_rc_record.tcl > $(MEASURE_DIR)/layer_rc_placement.log 2>&1 \
	  || { tail -n 20 $(MEASURE_DIR)/layer_rc_placement.log; echo "FAIL layer-rc: no placement record"; exit 1; }; \
	python3 scripts/layer_rc.py placement --nets $(MEASURE_DIR)/layer_rc_placement_nets.tsv \
	  --report $(MEASURE_DIR)/layer_rc_placement.txt
# $(call layer_rc_lengths,KIND): lengths by layer, routed or as the global-route estimate counts them
layer_rc_lengths = $(LAYER_RC_ENV) LENGTHS=$(1) $(PNR) scripts/layer_rc_lengths.tcl \
	  > $(MEASURE_DIR)/layer_rc_$(1)_lengths.log 2>&1 || { tail -n 20 $(MEASURE_DIR)/layer_rc_$(1)_lengths.log; exit 1; }; \
	grep '^layer rc:' $(MEASURE_DIR)/layer_rc_$(1)_lengths.log

layer-rc:
	@$(call measure_need,layer-rc,$(LAYER_RC_NETS) $(LAYER_RC_SUMMARY) $(LAYER_RC_SPEF) $(LAYER_RC_ROUTED_DB) $(KIT_DIR)/kit.tcl $(LAYER_RC_TABLE))
	@$(layer_rc_placement)
	@$(call layer_rc_judge,$(LAYER_RC_NETS),layer_rc)

# Rewrites the committed table from the newest route: fitted on half of the nets, judged on the rest.
# A level's first table is fitted on a route made with another table, named in LAYER_RC_TABLE,
# and written to LAYER_RC_FIT_TABLE.
LAYER_RC_FIT_TABLE ?= $(LAYER_RC_TABLE)

layer-rc-fit:
	@$(call measure_need,layer-rc,$(LAYER_RC_SPEF) $(LAYER_RC_ROUTED_DB) $(LAYER_RC_GLOBAL_DB) $(KIT_DIR)/kit.tcl)
	@$(call layer_rc_lengths,routed)
	@$(call layer_rc_lengths,estimator)
	python3 scripts/layer_rc.py fit --spef $(LAYER_RC_SPEF) --routed-lengths $(MEASURE_DIR)/layer_rc_routed_lengths.txt \
	  --estimator-lengths $(MEASURE_DIR)/layer_rc_estimator_lengths.tsv --design "the routed $(TOP)" \
	  --table $(LAYER_RC_FIT_TABLE) --median-pct $(CAPACITANCE_MEDIAN_PCT)

# The worst 5% of nets against the rest, from the inputs of layer-rc-fit
layer-rc-tail:
	@$(call measure_need,layer-rc,$(LAYER_RC_NETS) $(LAYER_RC_SPEF) $(MEASURE_DIR)/layer_rc_routed_lengths.txt \
	  $(MEASURE_DIR)/layer_rc_estimator_lengths.tsv $(MEASURE_DIR)/layer_rc_net_boxes.tsv)
	python3 scripts/layer_rc_tail.py --nets $(LAYER_RC_NETS) --spef $(LAYER_RC_SPEF) \
	  --routed-lengths $(MEASURE_DIR)/layer_rc_routed_lengths.txt --estimator-lengths $(MEASURE_DIR)/layer_rc_estimator_lengths.tsv \
	  --boxes $(MEASURE_DIR)/layer_rc_net_boxes.tsv > $(MEASURE_DIR)/layer_rc_tail.txt
	@cat $(MEASURE_DIR)/layer_rc_tail.txt

# The judgement must fail on the route stage's table with every estimate 20% high, against an
# empty pending list, on the median of the error's size
layer-rc-bad:
	@$(call measure_need,layer-rc,$(LAYER_RC_NETS) $(LAYER_RC_SUMMARY))
	@python3 tests/cases/scale_estimates.py $(LAYER_RC_NETS) $(MEASURE_DIR)/bad_layer_rc_nets.tsv
	@: > $(MEASURE_DIR)/bad_layer_rc_pending
	@( $(call layer_rc_judge,$(MEASURE_DIR)/bad_layer_rc_nets.tsv,bad_layer_rc,$(MEASURE_DIR)/bad_layer_rc_pending) ) \
	  > $(MEASURE_DIR)/bad_layer_rc.log 2>&1 || true
	@$(call measure_bad,layer-rc,bad_layer_rc,missed: median size [0-9.]+% over)
	@grep '^FAIL layer-rc median: ' $(MEASURE_DIR)/bad_layer_rc.log
	@rm -f $(MEASURE_DIR)/bad_layer_rc_nets.tsv $(MEASURE_DIR)/bad_layer_rc_pending

# Another table, such as another level's, in place of the level's own: the judged figures from the
# same global-route database and extraction, the capacitance by the estimator's own lengths and the
# slack from timing runs at global route with OTHER_TABLE loaded. Recorded, not judged.
OTHER_TABLE ?= $(CROSS_LAYER_RC_TABLE)
LAYER_RC_CROSS_SCENES := func:$(FUNC_SDC):slow func:$(FUNC_SDC):fast shift:$(SHIFT_SDC):slow shift:$(SHIFT_SDC):fast
LAYER_RC_CROSS_SLACKS = $(MEASURE_DIR)/layer_rc_cross_slacks.txt

# $(call layer_rc_cross_run,ESTIMATE,MODE,SDC,CORNER): one mode at one corner, in a session of its own
layer_rc_cross_run = log=$(MEASURE_DIR)/layer_rc_cross_$(1)_$(2)_$(4).log; \
	$(MEASURE_ENV) LAYER_RC_TABLE=$(OTHER_TABLE) GLOBAL_DB=$(LAYER_RC_GLOBAL_DB) ROUTED_DB=$(LAYER_RC_ROUTED_DB) \
	  LAYER_RC_SPEF=$(LAYER_RC_SPEF) ESTIMATE=$(1) MODE=$(2) SDC=$(3) CORNER=$(4) $(PNR) scripts/layer_rc_cross.tcl > $$log 2>&1 \
	  || { tail -n 20 $$log; echo "FAIL layer-rc-cross: the $(1) timing of $(2) at $(4) stopped"; exit 1; }; \
	grep '^layer rc cross:' $$log >> $(LAYER_RC_CROSS_SLACKS) || { echo "FAIL layer-rc-cross: no slack in $$log"; exit 1; }

layer-rc-cross:
	@[ -n "$(OTHER_TABLE)" ] || { echo "FAIL layer-rc-cross: give the table as OTHER_TABLE=path"; exit 1; }
	@$(call measure_need,layer-rc-cross,$(OTHER_TABLE) $(LAYER_RC_NETS) $(LAYER_RC_SUMMARY) $(LAYER_RC_SPEF) \
	  $(LAYER_RC_GLOBAL_DB) $(LAYER_RC_ROUTED_DB) $(KIT_DIR)/kit.tcl)
	@rm -f $(MEASURE_DIR)/layer_rc_cross.txt $(LAYER_RC_CROSS_SLACKS)
	@( $(call layer_rc_lengths,estimator) ) || { echo "FAIL layer-rc-cross: no estimator lengths"; exit 1; }
	@$(foreach scene,$(LAYER_RC_CROSS_SCENES),$(foreach estimate,global routed,\
	  $(call layer_rc_cross_run,$(estimate),$(word 1,$(subst :, ,$(scene))),$(word 2,$(subst :, ,$(scene))),$(word 3,$(subst :, ,$(scene))));))
	@python3 scripts/layer_rc.py cross --table $(OTHER_TABLE) --estimator-lengths $(MEASURE_DIR)/layer_rc_estimator_lengths.tsv \
	  --nets $(LAYER_RC_NETS) --slacks $(LAYER_RC_CROSS_SLACKS) --summary $(LAYER_RC_SUMMARY) --design $(MEASURE_RUN) \
	  --scenes $(foreach scene,$(LAYER_RC_CROSS_SCENES),'$(word 1,$(subst :, ,$(scene))) $(word 3,$(subst :, ,$(scene)))') \
	  --report $(MEASURE_DIR)/layer_rc_cross.txt || { echo "FAIL layer-rc-cross: no figures"; exit 1; }

# The measurement must stop on a table that gives Metal5 no values, in a folder of its own
layer-rc-cross-bad:
	@rm -rf $(MEASURE_DIR)/bad_cross && mkdir -p $(MEASURE_DIR)/bad_cross
	@python3 tests/cases/drop_layer_value.py $(or $(OTHER_TABLE),$(LAYER_RC_TABLE)) Metal5 $(MEASURE_DIR)/bad_cross/table.tcl
	@if $(MAKE) -s --no-print-directory layer-rc-cross OTHER_TABLE=$(MEASURE_DIR)/bad_cross/table.tcl \
	  MEASURE_DIR=$(MEASURE_DIR)/bad_cross MEASURE_RUN=$(MEASURE_RUN) > $(MEASURE_DIR)/bad_cross.log 2>&1; then \
	  echo "layer-rc-cross ran with a table that gives Metal5 no values" >&2; exit 1; \
	fi
	@grep -E '^FAIL layer-rc-cross:' $(MEASURE_DIR)/bad_cross.log && grep 'gives no capacitance for Metal5' $(MEASURE_DIR)/bad_cross.log
	@rm -rf $(MEASURE_DIR)/bad_cross

# TopMetal2 spacing on the final layout
TM2_SPACING = python3 scripts/check_tm2_spacing.py

tm2-spacing:
	@$(call measure_need,tm2-spacing,$(MEASURE_DEF))
	@status=0; $(TM2_SPACING) $(MEASURE_DEF) > $(MEASURE_DIR)/tm2_spacing.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL) tm2-spacing:' $(MEASURE_DIR)/tm2_spacing.log || { cat $(MEASURE_DIR)/tm2_spacing.log; status=1; }; \
	exit $$status

# The check must fail on a layout with one strap moved to 3 um from its neighbour
tm2-spacing-bad:
	@$(call measure_need,tm2-spacing,$(MEASURE_DEF))
	@python3 tests/cases/crowd_top_metal.py $(MEASURE_DEF) $(MEASURE_DIR)/bad_crowd_top_metal.def
	@$(TM2_SPACING) $(MEASURE_DIR)/bad_crowd_top_metal.def > $(MEASURE_DIR)/bad_crowd_top_metal.log 2>&1 || true
	@$(call measure_bad,tm2-spacing,bad_crowd_top_metal,wide pairs closer)
	@rm -f $(MEASURE_DIR)/bad_crowd_top_metal.def

# Worst setup path of each mode at the slow corner and worst hold path at the fast corner, from the
# sign-off run's own path reports, with the wires inside the data path from its extraction, for the
# run record
SIGNOFF_RUN ?= $(BUILD)/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
kit_libraries = $$(echo 'source $(KIT_DIR)/kit.tcl; puts $$$(1)_LIB_FILES' | tclsh)
WORST_PATHS = python3 scripts/worst_paths.py --modes func shift --slow-corner slow_1p08V_125C --fast-corner fast_1p32V_m40C \
	--slow-liberty $(call kit_libraries,SLOW) --fast-liberty $(call kit_libraries,FAST) --parasitics $(SIGNOFF_RUN)/parasitics

worst-paths:
	@$(call measure_need,worst-paths,$(KIT_DIR)/kit.tcl)
	@$(WORST_PATHS) --timing $(SIGNOFF_RUN)/timing --output $(DESIGN_DIR)/worst_paths.txt

# The paths must fail on a report line that they can't read, on a slack that its path's times do
# not give, on an empty report, on a missing one and without the extraction
worst-paths-bad:
	@$(call measure_need,worst-paths,$(KIT_DIR)/kit.tcl)
	@for damage in unreadable inconsistent empty missing; do \
	  python3 tests/cases/damage_timing_reports.py $(SIGNOFF_RUN)/timing $(MEASURE_DIR)/bad_timing_$$damage $$damage || exit 1; \
	  if $(WORST_PATHS) --timing $(MEASURE_DIR)/bad_timing_$$damage --output $(MEASURE_DIR)/bad_worst_paths_$$damage.txt \
	    > $(MEASURE_DIR)/bad_worst_paths_$$damage.log 2>&1; then \
	    echo "worst-paths passed the $$damage reports" >&2; exit 1; \
	  fi; \
	done
	@if $(WORST_PATHS) --timing $(SIGNOFF_RUN)/timing --parasitics $(MEASURE_DIR)/bad_timing_missing \
	  --output $(MEASURE_DIR)/bad_worst_paths_parasitics.txt > $(MEASURE_DIR)/bad_worst_paths_parasitics.log 2>&1; then \
	  echo "worst-paths passed without the extraction" >&2; exit 1; \
	fi
	@$(call measure_bad,worst-paths,bad_worst_paths_unreadable,line [0-9]+: .*library set-up time)
	@$(call measure_bad,worst-paths,bad_worst_paths_inconsistent,give a slack of)
	@$(call measure_bad,worst-paths,bad_worst_paths_empty,holds no path)
	@$(call measure_bad,worst-paths,bad_worst_paths_missing,shift/slow_1p08V_125C/setup.rpt is missing)
	@$(call measure_bad,worst-paths,bad_worst_paths_parasitics,slow_1p08V_125C.spef is missing)
	@rm -rf $(MEASURE_DIR)/bad_timing_*
