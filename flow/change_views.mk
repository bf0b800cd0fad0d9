# Runs at commit f829a84 (release 1.5); the build and CI no longer use it
# Mask comparison and hand-off views of a metal-only change, included at the end of flow/eco.mk

.PHONY: $(CHANGE)-masks $(CHANGE)-masks-bad $(CHANGE)-views $(CHANGE)-views-check $(CHANGE)-views-check-bad

# Per-layer comparison of the change's GDS with the base's, named by the kit's layer properties.
# KLayout's Python module does the reading, so the interpreter that has it is named here.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
COMPARE_MASKS = $(KLAYOUT_PYTHON) scripts/compare_masks.py --layer-properties $(KIT_LAYER_PROPERTIES)
CHANGE_GDS := $(CHANGE_DIR)/$(CHANGE).gds
CHANGE_MASKS := $(CHANGE_DIR)/$(CHANGE).masks.txt
CHANGE_MASKS_INPUTS = scripts/compare_masks.py $(KIT_LAYER_PROPERTIES) $(DESIGN_DIR)/6_eco.gds $(DESIGN_DIR)/6_eco_gds.record \
	$(CHANGE_GDS) $(CHANGE_DIR)/gds.record
masks_run = $(COMPARE_MASKS) $(DESIGN_DIR)/6_eco.gds $(CHANGE_GDS) --report $(CHANGE_MASKS) \
	> $(CHANGE_LOGS)/masks.log 2>&1 || { cat $(CHANGE_LOGS)/masks.log; exit 1; }; \
	sed -n '/^layer /,$$p' $(CHANGE_MASKS)

$(CHANGE)-masks: $(CHANGE) eco-gds
	$(call stage,$(CHANGE_DIR)/masks.record,$(CHANGE_MASKS_INPUTS),$(CHANGE_MASKS),$(masks_run))

# The comparison must fail on copies of the change's GDS with a square added on TopMetal1 or on
# GatPoly in the top cell, or on Activ inside one cell, with one logic cell moved, or with shapes
# on a layer that the kit does not name, each naming the layer, and on a stream cut in half. It
# must pass a copy of the base whose dates alone differ.
MASK_BAD_CASES := top_metal:TopMetal1.drawing gate_poly:GatPoly.drawing cell_activ:Activ.drawing moved_cell:Activ.drawing \
	new_layer:unnamed

$(CHANGE)-masks-bad: $(CHANGE) eco-gds
	@bad=$(CHANGE_DIR)/masks_bad; rm -rf $$bad; \
	$(KLAYOUT_PYTHON) tests/cases/alter_masks.py $(CHANGE_GDS) $(DESIGN_DIR)/6_eco.gds $$bad; \
	for case in $(MASK_BAD_CASES); do \
	  name=$${case%%:*}; layer=$${case#*:}; \
	  if $(COMPARE_MASKS) $(DESIGN_DIR)/6_eco.gds $$bad/$$name.gds > $$bad/$$name.log 2>&1; then \
	    cat $$bad/$$name.log; echo "the mask comparison passed the bad case $$name" >&2; exit 1; \
	  fi; \
	  grep "^FAIL layer $$layer " $$bad/$$name.log \
	    || { cat $$bad/$$name.log; echo "the mask comparison failed $$name, but not on $$layer" >&2; exit 1; }; \
	done; \
	if $(COMPARE_MASKS) $(DESIGN_DIR)/6_eco.gds $$bad/truncated.gds > $$bad/truncated.log 2>&1; then \
	  cat $$bad/truncated.log; echo "the mask comparison passed a stream cut in half" >&2; exit 1; \
	fi; \
	grep '^FAIL read changed ' $$bad/truncated.log; \
	if cmp -s $(DESIGN_DIR)/6_eco.gds $$bad/dated.gds; then echo "the dated copy equals the base" >&2; exit 1; fi; \
	python3 scripts/gds_digest.py $(DESIGN_DIR)/6_eco.gds $$bad/dated.gds | awk '{ print; digest[NR] = $$1 } \
	  END { if (NR != 2 || digest[1] != digest[2]) { print "the dated copy differs beyond its dates" > "/dev/stderr"; exit 1 } }'; \
	$(COMPARE_MASKS) $(DESIGN_DIR)/6_eco.gds $$bad/dated.gds > $$bad/dated.log 2>&1 \
	  || { cat $$bad/dated.log; echo "the mask comparison failed a copy of the base whose dates alone differ" >&2; exit 1; }; \
	grep '^PASS masks: no layer differs' $$bad/dated.log; \
	rm -rf $$bad

# Hand-off views of the change, written and checked like the base's (flow/views.mk) from the
# change's database, GDS and scan chain list. CHANGE_SPEF_DIR may name a sign-off run's
# parasitics folder of the change, and without it every corner gets our own extraction.
CHANGE_SPEF_DIR ?=
CHANGE_VIEW_TARGETS := $(CHANGE)-views $(CHANGE)-views-check $(CHANGE)-views-check-bad
$(CHANGE_VIEW_TARGETS): private VIEWS_LAYOUT := $(CHANGE_DIR)/$(CHANGE).odb
$(CHANGE_VIEW_TARGETS): private VIEWS_LAYOUT_RECORD := $(CHANGE_DIR)/$(CHANGE).record
$(CHANGE_VIEW_TARGETS): private VIEWS_GDS := $(CHANGE_GDS)
$(CHANGE_VIEW_TARGETS): private VIEWS_GDS_RECORD := $(CHANGE_DIR)/gds.record
$(CHANGE_VIEW_TARGETS): private VIEWS_CHAINS := $(CHANGE_CHAINS)
$(CHANGE_VIEW_TARGETS): private VIEWS_RECORDS := $(CHANGE_DIR)
$(CHANGE_VIEW_TARGETS): private VIEWS_SPEF_DIR := $(CHANGE_SPEF_DIR)

$(CHANGE)-views: $(CHANGE)
	$(views_build)

$(CHANGE)-views-check:
	@mkdir -p $(VIEWS_LOG)
	@$(VIEWS_CHECK_RUN)

$(CHANGE)-views-check-bad: $(CHANGE)-views
	$(views_check_bad)
