# Fill of the released revision 0x02 layout, release 1.4, included by the root Makefile after the
# metal-only changes. The fill starts only from a layout that equals the 1.3 release hashes.

FILL_CHANGE := rev02
FILL_START := $(DESIGN_DIR)/eco_$(FILL_CHANGE)
FILL_DIR := $(DESIGN_DIR)/filled
FILL_GDS := $(FILL_DIR)/filled.gds
FILL_DB := $(FILL_DIR)/filled.odb
FILL_DEF := $(FILL_DIR)/filled.def
FILL_SHAPES := $(FILL_DIR)/fill_shapes.tsv
FILL_REPORT := $(FILL_DIR)/fill_report.tsv
$(shell mkdir -p $(FILL_DIR))

# Every layer that the density rules judge fails its minimum on the 1.3 layouts, so every one is
# filled (Activ in the GDS alone)
FILL_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Activ

# Keep-out nets: the clock tree's nets and those of the paths near their limit in the timing of
# the unfilled layout (make fill-critical-nets, flow/fill_checks.mk), with a wider space beside
# them on their own layer and a space from their footprint on the layers above and below
FILL_KEEPOUT_NETS := $(FILL_DIR)/fill_keepout_nets.txt
FILL_NET_SPACE := 1.0
FILL_NET_SPACE_ADJACENT := 0.5

# Room beyond the metal space around each signal pin, for the chip's wire to reach it
FILL_PIN_ACCESS := 2.0

# Activ fill keeps the widest of its front-end spaces from the outline
FILL_ACTIV_EDGE := 1.5

# Two passes of the kit's pattern, then tiles of the kit's smallest fill width and space in what
# they leave between the wires
FILL_PASSES := 2
FILL_NARROW := 1.0
FILL_NARROW_SPACE := 0.42

FILL_LEFS = $(shell tclsh <<< 'source $(KIT_DIR)/kit.tcl; puts "$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS"')
FILL_INPUTS = flow/fill.py $(FILL_START)/$(FILL_CHANGE).gds $(FILL_START)/$(FILL_CHANGE).def $(FILL_KEEPOUT_NETS) $(KIT_DIR)/kit.tcl
FILL_OUTPUTS = $(FILL_GDS) $(FILL_SHAPES) $(FILL_REPORT)

# $(call fill_run,GDS,SHAPES,REPORT,LOG)
fill_run = python3 flow/fill.py --gds $(FILL_START)/$(FILL_CHANGE).gds --def $(FILL_START)/$(FILL_CHANGE).def \
	  --lef $(FILL_LEFS) --layers "$(FILL_LAYERS)" $(if $(FILL_KEEPOUT_NETS),--keepout-nets $(FILL_KEEPOUT_NETS)) \
	  --net-space $(FILL_NET_SPACE) --net-space-adjacent $(FILL_NET_SPACE_ADJACENT) --pin-access $(FILL_PIN_ACCESS) \
	  --activ-edge $(FILL_ACTIV_EDGE) --passes $(FILL_PASSES) --narrow $(FILL_NARROW) --narrow-space $(FILL_NARROW_SPACE) \
	  --out $(1) --shapes $(2) --report $(3) > $(4) 2>&1 || { tail -n 20 $(4); exit 1; }; \
	grep '^fill:' $(4)

FILL_DB_RUN = : $(PNR_VERSION); KIT_SETUP=$(KIT_DIR)/kit.tcl BASE=$(FILL_START)/$(FILL_CHANGE).odb FILL_SHAPES=$(FILL_SHAPES) \
	  FILLED_DB=$(FILL_DB) FILLED_DEF=$(FILL_DEF) $(PNR) flow/fill_db.tcl > $(FILL_DIR)/fill_db.log 2>&1 \
	  || { tail -n 20 $(FILL_DIR)/fill_db.log; exit 1; }; \
	grep '^fill-db:' $(FILL_DIR)/fill_db.log

.PHONY: fill fill-start fill-repeat

fill-start:
	@$(MAKE) -s --no-print-directory CHANGE=$(FILL_CHANGE) $(FILL_CHANGE)-release-compare

fill: fill-start fill-critical-nets
	$(call stage,$(FILL_DIR)/fill.record,$(FILL_INPUTS),$(FILL_OUTPUTS),$(call fill_run,$(FILL_GDS),$(FILL_SHAPES),$(FILL_REPORT),$(FILL_DIR)/fill.log))
	$(call stage,$(FILL_DIR)/fill_db.record,flow/fill_db.tcl $(FILL_START)/$(FILL_CHANGE).odb $(FILL_SHAPES) $(FILL_DIR)/fill.record,\
		$(FILL_DB) $(FILL_DEF),$(FILL_DB_RUN))

# The same input must give the same GDS and shapes, byte for byte
fill-repeat: fill
	@mkdir -p $(FILL_DIR)/repeat
	@$(call fill_run,$(FILL_DIR)/repeat/filled.gds,$(FILL_DIR)/repeat/fill_shapes.tsv,$(FILL_DIR)/repeat/fill_report.tsv,$(FILL_DIR)/repeat/fill.log) > /dev/null
	@cmp $(FILL_GDS) $(FILL_DIR)/repeat/filled.gds && cmp $(FILL_SHAPES) $(FILL_DIR)/repeat/fill_shapes.tsv \
	  || { echo "FAIL fill-repeat: a second run of the fill gave other bytes" >&2; exit 1; }
	@echo "PASS fill-repeat: a second run gave the same GDS and shapes ($$(sha256sum < $(FILL_GDS) | cut -c1-16))"
	@rm -rf $(FILL_DIR)/repeat

# The whole sign-off command on the filled layout, with the density rules, into build/signoff/LEVEL-filled.
# Its verdict must be SIGNOFF PASS; an open verdict exits 3, so that the caller can tell it from a failure.
FILL_SIGNOFF_CONFIG := signoff/$(LEVEL)_filled.toml
FILL_SIGNOFF_OUT := $(BUILD)/signoff/$(LEVEL)-filled
FILL_SIGNOFF_JOBS := 8

.PHONY: fill-signoff fill-rules fill-tm2-spacing fill-tm2-spacing-bad

fill-signoff: fill
	@mkdir -p $(BUILD)/signoff
	/usr/bin/time -v -o $(FILL_SIGNOFF_OUT).time signoff run $(FILL_SIGNOFF_CONFIG) --record --out $(FILL_SIGNOFF_OUT) \
	  -j $(FILL_SIGNOFF_JOBS) > $(FILL_SIGNOFF_OUT).log 2>&1 || { tail -n 40 $(FILL_SIGNOFF_OUT).log; exit 1; }
	@grep -E 'Elapsed|Maximum resident' $(FILL_SIGNOFF_OUT).time
	@tail -n 1 $(FILL_SIGNOFF_OUT).log
	@tail -n 1 $(FILL_SIGNOFF_OUT).log | grep -q '^SIGNOFF PASS' || { grep -E '^(FAIL|OPEN) |^ +(fail|open) ' $(FILL_SIGNOFF_OUT).log | cut -c1-200; exit 3; }

# The kit's extra rules with its density rules on the filled layout, alone: about an hour a level on
# one core for most of it, so make signoff leaves them out
FILL_RULES_OUT := $(BUILD)/signoff/$(LEVEL)-filled-rules

fill-rules: fill
	@mkdir -p $(BUILD)/signoff
	/usr/bin/time -v -o $(FILL_RULES_OUT).time signoff run signoff/$(LEVEL)_filled_rules.toml --only drc --out $(FILL_RULES_OUT) \
	  -j $(FILL_SIGNOFF_JOBS) > $(FILL_RULES_OUT).log 2>&1 || true
	@grep -E 'Elapsed|Maximum resident' $(FILL_RULES_OUT).time
	@grep -E '^(PASS|FAIL|OPEN) +drc|^ +(fail|open) ' $(FILL_RULES_OUT).log
	@tail -n 1 $(FILL_RULES_OUT).log

# TopMetal2 spacing on the filled DEF and GDS, with the base's bad cases on them
FILL_MEASURE_DIR := $(FILL_DIR)/measure
fill_measure = $(MAKE) -s --no-print-directory MEASURE_DIR=$(FILL_MEASURE_DIR) MEASURE_DB=$(FILL_DB) MEASURE_DEF=$(FILL_DEF) \
	MEASURE_NETLIST=$(FILL_START)/$(FILL_CHANGE).v MEASURE_TREE_DB=$(FILL_DB)

fill-tm2-spacing: fill
	@mkdir -p $(FILL_MEASURE_DIR)
	@$(fill_measure) tm2-spacing
	@status=0; $(TM2_SPACING) --gds $(FILL_GDS) > $(FILL_MEASURE_DIR)/tm2_spacing_gds.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL) tm2-spacing:' $(FILL_MEASURE_DIR)/tm2_spacing_gds.log || { cat $(FILL_MEASURE_DIR)/tm2_spacing_gds.log; status=1; }; \
	exit $$status

fill-tm2-spacing-bad: private MEASURE_DIR := $(FILL_MEASURE_DIR)
fill-tm2-spacing-bad: fill
	@mkdir -p $(FILL_MEASURE_DIR)
	@$(fill_measure) tm2-spacing-bad
	@python3 tests/cases/crowd_top_metal_gds.py $(FILL_GDS) $(FILL_MEASURE_DIR)/bad_crowd_top_metal.gds
	@$(TM2_SPACING) --gds $(FILL_MEASURE_DIR)/bad_crowd_top_metal.gds > $(FILL_MEASURE_DIR)/bad_crowd_top_metal_gds.log 2>&1 || true
	@$(call measure_bad,tm2-spacing,bad_crowd_top_metal_gds,wide pairs closer)
	@rm -f $(FILL_MEASURE_DIR)/bad_crowd_top_metal.gds

# Hand-off views of the filled layout, written and checked like the base's (flow/views.mk) from the
# filled database and GDS, with revision 0x02's scan chain list. FILL_SPEF_DIR may name the filled
# layout's sign-off parasitics folder. Beside each corner's SPEF stands the same corner with the fill
# taken as grounded (TOP_CORNER_fill.spef) from make fill-timing, and the LEF must equal the one that
# the same session writes from the layout before fill.
FILL_SPEF_DIR ?=
FILL_VIEW_TARGETS := fill-views fill-views-check fill-views-check-bad
$(FILL_VIEW_TARGETS): private VIEWS_LAYOUT := $(FILL_DB)
$(FILL_VIEW_TARGETS): private VIEWS_LAYOUT_RECORD := $(FILL_DIR)/fill_db.record
$(FILL_VIEW_TARGETS): private VIEWS_GDS := $(FILL_GDS)
$(FILL_VIEW_TARGETS): private VIEWS_GDS_RECORD := $(FILL_DIR)/fill.record
$(FILL_VIEW_TARGETS): private VIEWS_CHAINS := $(FILL_START)/$(FILL_CHANGE)_scan_chains.txt
$(FILL_VIEW_TARGETS): private VIEWS_RECORDS := $(FILL_DIR)
$(FILL_VIEW_TARGETS): private VIEWS_SPEF_DIR := $(FILL_SPEF_DIR)
FILL_BASE_LEF_DIR := $(FILL_DIR)/base_layout_views

.PHONY: $(FILL_VIEW_TARGETS)

fill-views: fill
	$(views_build)
	@for spef in $(FILL_DIR)/timing/$(TOP)_*_fill.spef; do \
	  [ -f $$spef ] || { echo "views: no SPEF with grounded fill in $(FILL_DIR)/timing, run make fill-timing" >&2; exit 1; }; \
	  cp $$spef $(VIEWS_DIR)/; \
	done
	@mkdir -p $(FILL_BASE_LEF_DIR)
	@$(MAKE) -s --no-print-directory fill-base-lef
	@cmp $(VIEWS_DIR)/$(TOP).lef $(FILL_BASE_LEF_DIR)/$(TOP).lef \
	  || { echo "views: the filled layout's LEF differs from the one before fill" >&2; exit 1; }
	@echo "views: $(TOP).lef equals the LEF of the layout before fill"

# The layout views of revision 0x02 before fill, for the LEF comparison
fill-base-lef: private VIEWS_LAYOUT := $(FILL_START)/$(FILL_CHANGE).odb
fill-base-lef: private VIEWS_DIR := $(FILL_BASE_LEF_DIR)
fill-base-lef: private VIEWS_LOG := $(FILL_DIR)/logs/base_layout_views
fill-base-lef:
	@$(call views_run,layout) > /dev/null

fill-views-check:
	@mkdir -p $(VIEWS_LOG)
	@$(VIEWS_CHECK_RUN)

fill-views-check-bad: fill-views
	$(views_check_bad)

# Every cell, pin and wire of the filled DEF against revision 0x02's, net by net. The frozen check of
# the sign-off command counts the fill itself as one rerouted net, so this stands in for its
# nets_rerouted goal. The bad case moves one Metal3 segment of a net in a copy.
.PHONY: fill-wires fill-wires-bad

fill-wires: fill
	@python3 scripts/compare_def_wires.py $(FILL_START)/$(FILL_CHANGE).def $(FILL_DEF)

fill-wires-bad: fill
	@python3 tests/cases/move_net_segment.py $(FILL_DEF) $(FILL_DIR)/bad_moved_segment.def
	@if python3 scripts/compare_def_wires.py $(FILL_START)/$(FILL_CHANGE).def $(FILL_DIR)/bad_moved_segment.def \
	    > $(FILL_DIR)/bad_moved_segment.log 2>&1; then \
	  cat $(FILL_DIR)/bad_moved_segment.log; echo "fill-wires passed a moved segment" >&2; exit 1; \
	fi
	@grep '^FAIL fill-wires: NETS 1 changed' $(FILL_DIR)/bad_moved_segment.log
	@rm -f $(FILL_DIR)/bad_moved_segment.def

# The filled layout against the hashes of release 1.4 (FILL_RELEASE_HASHES of the level file)
.PHONY: fill-release-compare

fill-release-compare: fill
	scripts/release_compare.sh $(FILL_DIR) $(FILL_RELEASE_HASHES)

# The picture of a 60 x 40 um window of Metal2 with its fill in the logic between the memories, for the README
.PHONY: fill-picture

fill-picture: fill
	python3 scripts/fill_picture.py $(FILL_GDS) doc/fill$(LEVEL_SUFFIX).png 1200 900 1260 940
