# Clock tree, routing, GDS and ECO stages, included after flow/layout.mk

ROUTE_ENV = KIT_SETUP=$(KIT_DIR)/kit.tcl FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) BUILD=$(DESIGN_DIR) \
	LAYER_RC_TABLE=$(LAYER_RC_TABLE) \
	CTS_TOOL_ARGS='$(CTS_TOOL_ARGS)'
ROUTE_FIGURES = '^clock:|^(placement|tree|global|routed|eco)(_unrepaired|_start)?_(wns|tns|hold_wns)_ns |^clk_(skew|insertion)_func_|_violations |_utilization_pct |^rc_|runtime_s '

# $(call route_run,SCRIPT,LOG): one stage script in the place and route tool
ifeq ($(PNR),)
route_run = echo "layout: tools/tools.mk sets no PNR command" >&2; exit 1
else
route_run = : $(PNR_VERSION); $(ROUTE_ENV) $(PNR) $(1) > $(LAYOUT_LOGS)/$(2).log 2>&1 \
	|| { tail -n 20 $(LAYOUT_LOGS)/$(2).log; exit 1; }; \
	grep -E $(ROUTE_FIGURES) $(LAYOUT_LOGS)/$(2).log || true
endif

TIMING_INPUTS = flow/stage_margins.tcl $(LAYER_RC_TABLE) $(FUNC_SDC) $(SHIFT_SDC) /opt/signoff/sdc.tcl $(KIT_DIR)/kit.tcl
CTS_INPUTS = flow/cts.tcl $(TIMING_INPUTS) $(DESIGN_DIR)/3_place.odb $(DESIGN_DIR)/3_place.record
CTS_OUTPUTS = $(DESIGN_DIR)/4_1_tree.odb $(DESIGN_DIR)/4_cts.odb $(DESIGN_DIR)/4_cts.def \
	$(DESIGN_DIR)/4_cts.summary.txt
ROUTE_INPUTS = flow/route.tcl $(TIMING_INPUTS) $(CTS_OUTPUTS) $(DESIGN_DIR)/4_cts.record
ROUTE_OUTPUTS = $(DESIGN_DIR)/5_1_grt.odb $(DESIGN_DIR)/5_1_grt.def $(DESIGN_DIR)/5_route.odb \
	$(DESIGN_DIR)/5_route.def $(DESIGN_DIR)/final.odb $(DESIGN_DIR)/final.def $(DESIGN_DIR)/final.v \
	$(DESIGN_DIR)/5_route.spef $(DESIGN_DIR)/5_route.summary.txt $(DESIGN_DIR)/5_route.rc_nets.tsv
ECO_INPUTS = flow/eco.tcl $(TIMING_INPUTS) $(DESIGN_DIR)/final.odb $(DESIGN_DIR)/5_route.record
ECO_OUTPUTS = $(DESIGN_DIR)/6_eco.odb $(DESIGN_DIR)/6_eco.def $(DESIGN_DIR)/6_eco.v $(DESIGN_DIR)/6_eco.summary.txt

# The GDS merge runs in KLayout, from the DEF and the kit's own GDS of every cell
LAYOUT_EDITOR ?= klayout -zz
gds_run = $(LAYOUT_EDITOR) -r flow/gds.py -rd kit_setup=$(KIT_DIR)/kit.tcl -rd def=$(1) -rd gds=$(2) \
	> $(LAYOUT_LOGS)/$(3).log 2>&1 || { grep -v 'No mapping for purpose' $(LAYOUT_LOGS)/$(3).log | tail -n 20; exit 1; }; \
	grep '^gds:' $(LAYOUT_LOGS)/$(3).log

.PHONY: cts route gds eco eco-gds stage-margins stage-margins-bad gds-bad

cts: place
	$(call stage,$(DESIGN_DIR)/4_cts.record,$(CTS_INPUTS),$(CTS_OUTPUTS),$(call route_run,flow/cts.tcl,4_cts))

route: cts
	$(call stage,$(DESIGN_DIR)/5_route.record,$(ROUTE_INPUTS),$(ROUTE_OUTPUTS),$(call route_run,flow/route.tcl,5_route))

gds: route
	$(call stage,$(DESIGN_DIR)/final_gds.record,flow/gds.py $(DESIGN_DIR)/final.def $(DESIGN_DIR)/5_route.record,\
		$(DESIGN_DIR)/final.gds,$(call gds_run,$(DESIGN_DIR)/final.def,$(DESIGN_DIR)/final.gds,final_gds))

eco: route
	$(call stage,$(DESIGN_DIR)/6_eco.record,$(ECO_INPUTS),$(ECO_OUTPUTS),$(call route_run,flow/eco.tcl,6_eco))

eco-gds: eco
	$(call stage,$(DESIGN_DIR)/6_eco_gds.record,flow/gds.py $(DESIGN_DIR)/6_eco.def $(DESIGN_DIR)/6_eco.record,\
		$(DESIGN_DIR)/6_eco.gds,$(call gds_run,$(DESIGN_DIR)/6_eco.def,$(DESIGN_DIR)/6_eco.gds,6_eco_gds))

# Setup margin of each stage and whether it held through the next; fails on a miss
stage-margins: route
	tclsh flow/stage_margins.tcl $(DESIGN_DIR)

# The margin table must fail on records where the tree stage closed under its margin, and on
# records that lack a figure
stage-margins-bad: route
	@rm -rf $(DESIGN_DIR)/bad_margins && mkdir -p $(DESIGN_DIR)/bad_margins; \
	sed 's/^tree_wns_ns .*/tree_wns_ns 0.420/' $(DESIGN_DIR)/4_cts.summary.txt > $(DESIGN_DIR)/bad_margins/4_cts.summary.txt; \
	cp $(DESIGN_DIR)/5_route.summary.txt $(DESIGN_DIR)/bad_margins/; \
	if tclsh flow/stage_margins.tcl $(DESIGN_DIR)/bad_margins > $(LAYOUT_LOGS)/bad_margins.log 2>&1; then \
	  echo "stage_margins passed a tree stage that closed at 0.420 ns" >&2; exit 1; \
	fi; \
	grep -E '^tree +0\.50 +0\.420 +no' $(LAYOUT_LOGS)/bad_margins.log; \
	sed -i '/^routed_wns_ns /d' $(DESIGN_DIR)/bad_margins/5_route.summary.txt; \
	if tclsh flow/stage_margins.tcl $(DESIGN_DIR)/bad_margins > $(LAYOUT_LOGS)/bad_margins.log 2>&1; then \
	  echo "stage_margins passed records without routed_wns_ns" >&2; exit 1; \
	fi; \
	grep 'no number for routed_wns_ns' $(LAYOUT_LOGS)/bad_margins.log; \
	rm -rf $(DESIGN_DIR)/bad_margins

# The merge must fail when the kit set-up leaves out a macro, whose cells then have no layout
gds-bad: route
	@sed -E 's/^(set MACROS .*) RM_IHPSG13_1P_256x48_c2_bm_bist/\1/' $(KIT_DIR)/kit.tcl > $(DESIGN_DIR)/bad_kit.tcl; \
	if $(LAYOUT_EDITOR) -r flow/gds.py -rd kit_setup=$(DESIGN_DIR)/bad_kit.tcl -rd def=$(DESIGN_DIR)/final.def \
	  -rd gds=$(DESIGN_DIR)/bad.gds > $(LAYOUT_LOGS)/bad_gds.log 2>&1; then \
	  echo "the GDS merge passed without the table macro's layout" >&2; exit 1; \
	fi; \
	grep '^gds: .*no layout' $(LAYOUT_LOGS)/bad_gds.log; \
	rm -f $(DESIGN_DIR)/bad_kit.tcl $(DESIGN_DIR)/bad.gds
