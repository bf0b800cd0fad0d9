# Floorplan and placement stages, included by the root Makefile

LAYOUT_LOGS := $(DESIGN_DIR)/logs
$(shell mkdir -p $(LAYOUT_LOGS))
LAYOUT_ENV = KIT_SETUP=$(KIT_DIR)/kit.tcl NETLIST=$(DESIGN_DIR)/synth.v SDC=$(FUNC_SDC) BUILD=$(DESIGN_DIR) \
	TOP=$(TOP) DIE_AREA='$(DIE_AREA)' CORE_AREA='$(CORE_AREA)' LAYER_RC_TABLE=$(LAYER_RC_TABLE) SPARE_PITCH='$(SPARE_PITCH)'

# $(call layout_run,SCRIPT,LOG): one stage script in the place and route tool
ifeq ($(PNR),)
layout_run = echo "layout: tools/tools.mk sets no PNR command" >&2; exit 1
else
layout_run = : $(PNR_VERSION); $(LAYOUT_ENV) $(PNR) $(1) > $(LAYOUT_LOGS)/$(2).log 2>&1 \
	|| { tail -n 20 $(LAYOUT_LOGS)/$(2).log; exit 1; }; \
	grep -E '^(outline|regions?|scan|grid|density|spares|wns|tns|setup)' $(LAYOUT_LOGS)/$(2).log || true
endif

FLOORPLAN_INPUTS = flow/floorplan.tcl $(DESIGN_DIR)/synth.v $(DESIGN_DIR)/synth.record \
	$(KIT_DIR)/kit.tcl $(KIT_DIR)/kit.record
FLOORPLAN_OUTPUTS = $(DESIGN_DIR)/2_floorplan.odb $(DESIGN_DIR)/2_floorplan.def $(DESIGN_DIR)/2_regions.tcl
SCAN_INPUTS = flow/scan.tcl $(FLOORPLAN_OUTPUTS) $(DESIGN_DIR)/2_floorplan.record
SCAN_OUTPUTS = $(DESIGN_DIR)/2_scan.odb $(DESIGN_DIR)/2_scan.def
PDN_INPUTS = flow/pdn.tcl $(SCAN_OUTPUTS) $(DESIGN_DIR)/2_scan.record
PDN_OUTPUTS = $(DESIGN_DIR)/2_pdn.odb $(DESIGN_DIR)/2_pdn.def
PLACE_INPUTS = flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(LAYER_RC_TABLE) $(PDN_OUTPUTS) $(DESIGN_DIR)/2_pdn.record $(DESIGN_DIR)/2_regions.tcl \
	$(FUNC_SDC) /opt/signoff/sdc.tcl
PLACE_OUTPUTS = $(DESIGN_DIR)/3_place.odb $(DESIGN_DIR)/3_place.def $(DESIGN_DIR)/3_place.summary.txt \
	$(DESIGN_DIR)/3_place.paths.rpt $(DESIGN_DIR)/3_place.endpoints.rpt $(DESIGN_DIR)/3_place.rules.rpt \
	$(DESIGN_DIR)/3_place.macros.rpt $(DESIGN_DIR)/3_scan_chains.txt $(DESIGN_DIR)/3_spares.tsv

# The picture is drawn by OpenROAD's own viewer from the DEF
LAYOUT_VIEWER ?= openroad -no_init -threads $(THREADS) -exit
PICTURE_RUN = QT_QPA_PLATFORM=offscreen KIT_SETUP=$(KIT_DIR)/kit.tcl PICTURE_DEF=$(DESIGN_DIR)/3_place.def \
	PICTURE=$(DESIGN_DIR)/3_place.png $(LAYOUT_VIEWER) flow/picture.tcl > $(LAYOUT_LOGS)/3_picture.log 2>&1 \
	|| { tail -n 20 $(LAYOUT_LOGS)/3_picture.log; exit 1; }

.PHONY: check-floorplan check-floorplan-bad layout-picture spares-picture

floorplan: synth
	$(call stage,$(DESIGN_DIR)/2_floorplan.record,$(FLOORPLAN_INPUTS),$(FLOORPLAN_OUTPUTS),$(call layout_run,flow/floorplan.tcl,2_floorplan))
	$(call stage,$(DESIGN_DIR)/2_scan.record,$(SCAN_INPUTS),$(SCAN_OUTPUTS),$(call layout_run,flow/scan.tcl,2_scan))
	$(call stage,$(DESIGN_DIR)/2_pdn.record,$(PDN_INPUTS),$(PDN_OUTPUTS),$(call layout_run,flow/pdn.tcl,2_pdn))

place: floorplan
	$(call stage,$(DESIGN_DIR)/3_place.record,$(PLACE_INPUTS),$(PLACE_OUTPUTS),$(call layout_run,flow/place.tcl,3_place))
	$(call stage,$(DESIGN_DIR)/3_picture.record,flow/picture.tcl $(DESIGN_DIR)/3_place.def,$(DESIGN_DIR)/3_place.png,$(PICTURE_RUN))

# The small picture for the documents, in 16 colours
layout-picture: place
	magick $(DESIGN_DIR)/3_place.png -resize 700x -colors 16 +dither doc/layout_placed$(LEVEL_SUFFIX).png

# The placed spares for the specification, each cluster marked on the placed layout
spares-picture: place
	QT_QPA_PLATFORM=offscreen KIT_SETUP=$(KIT_DIR)/kit.tcl PICTURE_DEF=$(DESIGN_DIR)/3_place.def \
	  PICTURE=$(DESIGN_DIR)/3_spares.png $(LAYOUT_VIEWER) flow/spares_picture.tcl > $(LAYOUT_LOGS)/3_spares_picture.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_LOGS)/3_spares_picture.log; exit 1; }
	python3 scripts/draw_spares.py $(DESIGN_DIR)/3_spares.png $(DESIGN_DIR)/3_spares.tsv --die '$(DIE_AREA)' \
	  --out doc/spares$(LEVEL_SUFFIX).png

# Floorplan and scan targets on the placed design
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --kit $(KIT_DIR)/kit.tcl --flow flow \
	--die '$(DIE_AREA)' --core '$(CORE_AREA)' --macros $(MACRO_COUNT) --lanes $(LANES) --start $(DESIGN_DIR)/2_scan.def

check-floorplan: place
	$(CHECK_FLOORPLAN) $(DESIGN_DIR)/3_place.def

# The check must fail on a placed design with one replica macro mirrored the wrong way, on one
# with two TopMetal2 straps too close, on one with a broken scan chain and on one whose die is
# wider than the frozen outline
BAD_CASES := mirror_macro:pin_edge crowd_top_metal:TopMetal2_spacing break_chain:scan_chains widen_die:die_outline

check-floorplan-bad: place
	@for case in $(BAD_CASES); do \
	  script=$${case%%:*}; expected=$$(echo $${case#*:} | tr _ ' '); \
	  python3 tests/cases/$$script.py $(DESIGN_DIR)/3_place.def $(DESIGN_DIR)/bad_$$script.def; \
	  if $(CHECK_FLOORPLAN) $(DESIGN_DIR)/bad_$$script.def > $(LAYOUT_LOGS)/bad_$$script.log 2>&1; then \
	    echo "check-floorplan passed the bad case $$script" >&2; exit 1; \
	  fi; \
	  grep "^FAIL.*$$expected" $(LAYOUT_LOGS)/bad_$$script.log \
	    || { echo "check-floorplan failed $$script, but not on $$expected" >&2; exit 1; }; \
	  rm -f $(DESIGN_DIR)/bad_$$script.def; \
	done
