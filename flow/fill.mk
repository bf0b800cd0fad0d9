# Metal fill of the level's layout after the ECO stage, included by the root Makefile after the
# layout stages

# The base: the database, DEF, netlist, GDS and scan chain list after the ECO stage
FILL_BASE_DB := $(DESIGN_DIR)/6_eco.odb
FILL_BASE_DEF := $(DESIGN_DIR)/6_eco.def
FILL_BASE_NETLIST := $(DESIGN_DIR)/6_eco.v
FILL_BASE_GDS := $(DESIGN_DIR)/6_eco.gds
FILL_BASE_CHAINS := $(DESIGN_DIR)/3_scan_chains.txt
FILL_BASE_FILES := $(FILL_BASE_DB) $(FILL_BASE_DEF) $(FILL_BASE_NETLIST) $(FILL_BASE_GDS) $(FILL_BASE_CHAINS)

# Metal2 to Metal4 are filled by shape, the method of release 1.5, and the other layers with the
# kit's pattern
FILL_DIR := $(DESIGN_DIR)/filled
FILL_SHAPE_LAYERS := Metal2 Metal3 Metal4
FILL_GDS := $(FILL_DIR)/filled.gds
FILL_DB := $(FILL_DIR)/filled.odb
FILL_DEF := $(FILL_DIR)/filled.def
FILL_SHAPES := $(FILL_DIR)/fill_shapes.tsv
FILL_REPORT := $(FILL_DIR)/fill_report.tsv
$(shell mkdir -p $(FILL_DIR))

# Every layer that the density rules judge fell short of its minimum on the unfilled layouts of
# release 1.3, so every one is filled (Activ in the GDS alone)
FILL_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Activ

# Keep-out nets: the clock tree's nets and those of the paths near their limit in the timing of
# the unfilled layout (make fill-critical-nets, flow/fill_checks.mk), with a wider space beside
# them on their own layer and a space from their footprint on the layers above and below
FILL_KEEPOUT_NETS := $(FILL_DIR)/fill_keepout_nets.txt
FILL_NET_SPACE := 1.0
FILL_NET_SPACE_ADJACENT := 0.5

# Room beyond the metal space around each signal pin, for the chip's wire to reach it
FILL_PIN_ACCESS := 2.0

# The clock nets from a block pin to the root buffer keep a wider space from the fill. With the net
# space alone, the slew at the root buffer of ring_clk on jerez_chn_l6, whose 0.9 mm port wire runs
# on Metal4 and Metal5, rose 5.5% with grounded fill of release 1.5, past the clock slew check's 105%.
FILL_PORT_CLOCK_SPACE := 3.0
FILL_PORT_CLOCK_SPACE_ADJACENT := 2.0

# Activ fill keeps the widest of its front-end spaces from the outline
FILL_ACTIV_EDGE := 1.5

# Two passes of the kit's pattern, then tiles of the kit's smallest fill width and space in what
# they leave between the wires
FILL_PASSES := 2
FILL_NARROW := 1.0
FILL_NARROW_SPACE := 0.42

# Lane pitch per layer filled by shape: pieces of at most 5 um between lanes of the 0.42 um fill
# space, and lanes of 0.8 um on Metal4. Its wide room over the memories takes Metal4 to about 50% at
# 5.42 um, well past its target, while at 5.8 um the lowest window of jerez_chn still holds 29.3%.
FILL_LANE_PITCH := Metal2:5.42 Metal3:5.42 Metal4:5.8

FILL_LEFS = $(shell tclsh <<< 'source $(KIT_DIR)/kit.tcl; puts "$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS"')
FILL_INPUTS = flow/fill.py $(FILL_BASE_GDS) $(FILL_BASE_DEF) $(FILL_KEEPOUT_NETS) $(KIT_DIR)/kit.tcl
FILL_ROOM_GDS := $(FILL_DIR)/room.gds
FILL_OUTPUTS = $(FILL_GDS) $(FILL_SHAPES) $(FILL_REPORT) $(FILL_ROOM_GDS)

# $(call fill_run,GDS,SHAPES,REPORT,LOG,OPTIONS)
fill_run = python3 flow/fill.py --gds $(FILL_BASE_GDS) --def $(FILL_BASE_DEF) \
	  --lef $(FILL_LEFS) --layers "$(FILL_LAYERS)" --keepout-nets $(FILL_KEEPOUT_NETS) \
	  --net-space $(FILL_NET_SPACE) --net-space-adjacent $(FILL_NET_SPACE_ADJACENT) --pin-access $(FILL_PIN_ACCESS) \
	  --port-clock-space $(FILL_PORT_CLOCK_SPACE) --port-clock-space-adjacent $(FILL_PORT_CLOCK_SPACE_ADJACENT) \
	  --activ-edge $(FILL_ACTIV_EDGE) --passes $(FILL_PASSES) --narrow $(FILL_NARROW) --narrow-space $(FILL_NARROW_SPACE) \
	  --shape-layers "$(FILL_SHAPE_LAYERS)" --lane-pitch "$(FILL_LANE_PITCH)" $(5) \
	  --out $(1) --shapes $(2) --report $(3) > $(4) 2>&1 || { tail -n 20 $(4); exit 1; }; \
	grep '^fill:' $(4)

FILL_DB_RUN = : $(PNR_VERSION); KIT_SETUP=$(KIT_DIR)/kit.tcl BASE=$(FILL_BASE_DB) FILL_SHAPES=$(FILL_SHAPES) \
	  FILLED_DB=$(FILL_DB) FILLED_DEF=$(FILL_DEF) $(PNR) flow/fill_db.tcl > $(FILL_DIR)/fill_db.log 2>&1 \
	  || { tail -n 20 $(FILL_DIR)/fill_db.log; exit 1; }; \
	grep '^fill-db:' $(FILL_DIR)/fill_db.log

.PHONY: fill fill-start fill-repeat

# The fill starts from the base as the checkout builds it, through the ECO and GDS stages, and names
# the base's DEF and GDS by their hashes in its log
fill-start: eco-gds
	@$(call measure_need,fill-start,$(FILL_BASE_FILES))
	@echo "fill-start: $(FILL_BASE_DEF) $$(sha256sum < $(FILL_BASE_DEF) | cut -c1-16)," \
	  "$(FILL_BASE_GDS) $$(python3 scripts/gds_digest.py $(FILL_BASE_GDS) | cut -c1-16) without its dates"

fill: fill-start fill-critical-nets
	$(call stage,$(FILL_DIR)/fill.record,$(FILL_INPUTS),$(FILL_OUTPUTS),$(call fill_run,$(FILL_GDS),$(FILL_SHAPES),$(FILL_REPORT),$(FILL_DIR)/fill.log,--room-gds $(FILL_ROOM_GDS)))
	$(call stage,$(FILL_DIR)/fill_db.record,flow/fill_db.tcl $(FILL_BASE_DB) $(FILL_SHAPES) $(FILL_DIR)/fill.record,\
		$(FILL_DB) $(FILL_DEF),$(FILL_DB_RUN))

# The same input must give the same GDS and shapes, byte for byte
fill-repeat: fill
	@mkdir -p $(FILL_DIR)/repeat
	@$(call fill_run,$(FILL_DIR)/repeat/filled.gds,$(FILL_DIR)/repeat/fill_shapes.tsv,$(FILL_DIR)/repeat/fill_report.tsv,$(FILL_DIR)/repeat/fill.log,\
	  --room-gds $(FILL_DIR)/repeat/room.gds) > /dev/null
	@cmp $(FILL_GDS) $(FILL_DIR)/repeat/filled.gds && cmp $(FILL_SHAPES) $(FILL_DIR)/repeat/fill_shapes.tsv \
	  && cmp $(FILL_ROOM_GDS) $(FILL_DIR)/repeat/room.gds \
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
	MEASURE_NETLIST=$(FILL_BASE_NETLIST) MEASURE_TREE_DB=$(FILL_DB)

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
# filled database and GDS, with the base's scan chain list. FILL_SPEF_DIR may name the filled
# layout's sign-off parasitics folder. Beside each corner's SPEF stands the same corner with the fill
# taken as grounded (TOP_CORNER_fill.spef) from make fill-timing, and the LEF must equal the one that
# the same session writes from the layout before fill.
FILL_SPEF_DIR ?=
FILL_VIEW_TARGETS := fill-views fill-views-check fill-views-check-bad
$(FILL_VIEW_TARGETS): private VIEWS_LAYOUT := $(FILL_DB)
$(FILL_VIEW_TARGETS): private VIEWS_LAYOUT_RECORD := $(FILL_DIR)/fill_db.record
$(FILL_VIEW_TARGETS): private VIEWS_GDS := $(FILL_GDS)
$(FILL_VIEW_TARGETS): private VIEWS_GDS_RECORD := $(FILL_DIR)/fill.record
$(FILL_VIEW_TARGETS): private VIEWS_CHAINS := $(FILL_BASE_CHAINS)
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

# The layout views of the base before fill, for the LEF comparison
fill-base-lef: private VIEWS_LAYOUT := $(FILL_BASE_DB)
fill-base-lef: private VIEWS_DIR := $(FILL_BASE_LEF_DIR)
fill-base-lef: private VIEWS_LOG := $(FILL_DIR)/logs/base_layout_views
fill-base-lef:
	@$(call views_run,layout) > /dev/null

fill-views-check:
	@mkdir -p $(VIEWS_LOG)
	@$(VIEWS_CHECK_RUN)

fill-views-check-bad: fill-views
	$(views_check_bad)

# Every cell, pin and wire of the filled DEF against the base's, net by net. The frozen check of
# the sign-off command counts the fill itself as one rerouted net, so this stands in for its
# nets_rerouted goal. The bad case moves one Metal3 segment of a net in a copy.
.PHONY: fill-wires fill-wires-bad

fill-wires: fill
	@python3 scripts/compare_def_wires.py $(FILL_BASE_DEF) $(FILL_DEF)

fill-wires-bad: fill
	@python3 tests/cases/move_net_segment.py $(FILL_DEF) $(FILL_DIR)/bad_moved_segment.def
	@if python3 scripts/compare_def_wires.py $(FILL_BASE_DEF) $(FILL_DIR)/bad_moved_segment.def \
	    > $(FILL_DIR)/bad_moved_segment.log 2>&1; then \
	  cat $(FILL_DIR)/bad_moved_segment.log; echo "fill-wires passed a moved segment" >&2; exit 1; \
	fi
	@grep '^FAIL fill-wires: NETS 1 changed' $(FILL_DIR)/bad_moved_segment.log
	@rm -f $(FILL_DIR)/bad_moved_segment.def

# The filled layout against the fill's rows of the level's release hashes (RELEASE_HASHES of the
# level file)
.PHONY: fill-release-compare

fill-release-compare: fill
	scripts/release_compare.sh $(DESIGN_DIR) $(RELEASE_HASHES) $(RELEASE_FILL_FILES)

# The picture of a 60 x 40 um window of Metal2 with its fill in the logic between the memories, for
# the README
FILL_PICTURE := doc/fill$(LEVEL_SUFFIX)_shapes.png

.PHONY: fill-picture

fill-picture: fill
	python3 scripts/fill_picture.py $(FILL_GDS) $(FILL_PICTURE) 1200 900 1260 940

# The room that can take fill on the layers filled by shape, per layer over the outline and per
# window, beside the density before fill and with this fill
FILL_TARGET_OUTLINE := 38
FILL_TARGET_WINDOW := 28

.PHONY: fill-room

fill-room: fill
	@$(MAKE) -s --no-print-directory density GDS=$(FILL_BASE_GDS) > /dev/null
	@$(MAKE) -s --no-print-directory density GDS=$(FILL_ROOM_GDS) > /dev/null
	@$(MAKE) -s --no-print-directory density GDS=$(FILL_GDS) > /dev/null
	@python3 scripts/fill_room.py --before $(DENSITY_DIR)/6_eco --room $(DENSITY_DIR)/room --fill $(RELEASE)=$(DENSITY_DIR)/filled \
	  --layers $(FILL_SHAPE_LAYERS) --target-outline $(FILL_TARGET_OUTLINE) --target-window $(FILL_TARGET_WINDOW) \
	  --report $(FILL_DIR)/fill_room.tsv

# The filled GDS against the fill's targets: Metal2 to Metal4 at 38% of the outline and 28% in every
# window or more, 3 points above the kit's minimum, and every judged metal at most 57% and 72%, 3
# points under its maximum. The bad case judges the layout before fill, which must fail.
FILL_TARGET_MAX_OUTLINE := 57
FILL_TARGET_MAX_WINDOW := 72
FILL_JUDGED_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5
check_fill_density = python3 scripts/check_fill_density.py $(1) --filled $(FILL_SHAPE_LAYERS) --judged $(FILL_JUDGED_LAYERS) \
	  --min-outline $(FILL_TARGET_OUTLINE) --min-window $(FILL_TARGET_WINDOW) \
	  --max-outline $(FILL_TARGET_MAX_OUTLINE) --max-window $(FILL_TARGET_MAX_WINDOW) --key-suffix '$(LEVEL_SUFFIX)'

.PHONY: fill-density fill-density-bad

fill-density: fill
	@$(MAKE) -s --no-print-directory density GDS=$(FILL_GDS) > /dev/null
	@$(call check_fill_density,$(DENSITY_DIR)/filled.tsv)

fill-density-bad: fill-density
	@$(MAKE) -s --no-print-directory density GDS=$(FILL_BASE_GDS) > /dev/null
	@if $(call check_fill_density,$(DENSITY_DIR)/6_eco.tsv) > $(DENSITY_DIR)/fill_density_bad.log; then \
	  cat $(DENSITY_DIR)/fill_density_bad.log; echo "fill-density passed the layout before fill" >&2; exit 1; fi
	@grep -o '^FAIL fill-density: Metal2 [^;]*' $(DENSITY_DIR)/fill_density_bad.log
