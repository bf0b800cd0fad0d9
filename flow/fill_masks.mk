# Layer densities of a GDS over its outline and in the kit's density windows, and the comparison
# of a filled GDS with its unfilled original

.PHONY: density density-bad fill-masks fill-masks-bad

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_LAYER_PROPERTIES ?= $(KIT_KLAYOUT)/tech/sg13g2.lyp
KIT_DENSITY_DECK := $(KIT_KLAYOUT)/tech/drc/rule_decks/density.drc
KIT_DENSITY_RULES := $(KIT_KLAYOUT)/tech/drc/rule_decks/sg13g2_tech_default.json \
	$(KIT_KLAYOUT)/python/sg13g2_pycell_lib/sg13g2_tech_mod.json

# Densities of GDS (the level's layout after the ECO stage unless given) over the outline and in the
# kit's windows, in build/LEVEL/density/ under the GDS's own name
GDS ?= $(DESIGN_DIR)/6_eco.gds
DENSITY_DIR := $(DESIGN_DIR)/density
DENSITY_NAME := $(DENSITY_DIR)/$(basename $(notdir $(GDS)))
MEASURE_DENSITY = $(KLAYOUT_PYTHON) scripts/measure_density.py --deck $(KIT_DENSITY_DECK) \
	--layer-properties $(KIT_LAYER_PROPERTIES) --threads $(THREADS)
DENSITY_INPUTS = scripts/measure_density.py scripts/compare_masks.py $(KIT_DENSITY_DECK) $(KIT_DENSITY_RULES) \
	$(KIT_LAYER_PROPERTIES) $(GDS)
DENSITY_OUTPUTS = $(DENSITY_NAME).tsv $(DENSITY_NAME).windows.tsv
density_run = $(MEASURE_DENSITY) $(GDS) --outline $(DIE_AREA) --table $(DENSITY_NAME).tsv \
	--windows $(DENSITY_NAME).windows.tsv > $(DENSITY_NAME).log 2>&1 || { cat $(DENSITY_NAME).log; exit 1; }; \
	sed -n '/^$$/,$$p' $(DENSITY_NAME).log

density: | $(DENSITY_DIR)
	$(call stage,$(DENSITY_NAME).record,$(DENSITY_INPUTS),$(DENSITY_OUTPUTS),$(density_run))

$(DENSITY_DIR):
	mkdir -p $@

# The measurement must give exactly the figures that the case generator works out for its own
# small layout, and the check of them must fail on a copy without one Activ shape. The
# measurement itself must fail on an outline one micron too tall, on a stream cut in half, on
# a copy of the kit's deck that derives a layer the table lacks and on a layer table without
# Activ's filler.
DENSITY_CASE_DIR := $(BUILD)/density_case

density-bad:
	@case=$(DENSITY_CASE_DIR); rm -rf $$case; \
	$(KLAYOUT_PYTHON) tests/cases/density_case.py write $$case $(KIT_KLAYOUT); \
	outline=$$(cat $$case/outline); \
	measure() { name=$$1; shift; $(MEASURE_DENSITY) $$case/$$name.gds --table $$case/$$name.tsv \
	  --windows $$case/$$name.windows.tsv "$$@" > $$case/$$name.log 2>&1; }; \
	check() { $(KLAYOUT_PYTHON) tests/cases/density_case.py check $$case $$case/$$1.tsv $$case/$$1.windows.tsv; }; \
	measure case --outline $$outline || { cat $$case/case.log; exit 1; }; \
	check case; \
	measure shape_removed --outline $$outline || { cat $$case/shape_removed.log; exit 1; }; \
	if check shape_removed > $$case/shape_removed.check; then \
	  cat $$case/shape_removed.check; echo "the density check passed a case without an Activ shape" >&2; exit 1; \
	fi; \
	grep '^FAIL density case Activ area_dbu2: ' $$case/shape_removed.check; \
	expect_failure() { name=$$1; pattern=$$2; shift 2; \
	  if $(MEASURE_DENSITY) "$$@" > $$case/$$name.log 2>&1; then \
	    cat $$case/$$name.log; echo "the density measurement passed the bad case $$name" >&2; exit 1; \
	  fi; \
	  grep "$$pattern" $$case/$$name.log || { cat $$case/$$name.log; echo "the density measurement failed $$name otherwise" >&2; exit 1; }; }; \
	set -- $$outline; \
	expect_failure tall_outline '^FAIL outline: ' $$case/case.gds --outline $$1 $$2 $$3 $$(($$4 + 1)); \
	head -c $$(($$(stat -c %s $$case/case.gds) / 2)) $$case/case.gds > $$case/truncated.gds; \
	expect_failure truncated '^FAIL read ' $$case/truncated.gds --outline $$outline; \
	expect_failure new_layer '^FAIL layer table: .*metal6.* which the layer table lacks' $$case/case.gds --outline $$outline \
	  --deck $$case/kit/tech/drc/rule_decks/density.drc; \
	expect_failure no_filler "^FAIL layer table: .*names no 1/22 for Activ" $$case/case.gds --outline $$outline \
	  --layer-properties $$case/no_filler.lyp

# Comparison of FILLED with ORIGINAL: drawn shapes unchanged, fill only on the filler datatype of
# the top cell, kept inside the outline and out of the macros
FILLED ?= $(DESIGN_DIR)/filled/filled.gds
ORIGINAL ?= $(DESIGN_DIR)/6_eco.gds
FILL_MASKS_DIR := $(DESIGN_DIR)/fill_masks
COMPARE_FILL_MASKS = $(KLAYOUT_PYTHON) scripts/compare_fill_masks.py --layer-properties $(KIT_LAYER_PROPERTIES) \
	--outline $(DIE_AREA) $(foreach lef,$(FILL_LEFS),--lef $(lef))
FILL_MASKS_INPUTS = scripts/compare_fill_masks.py scripts/compare_masks.py $(KIT_LAYER_PROPERTIES) $(ORIGINAL) $(FILLED)
fill_masks_run = $(COMPARE_FILL_MASKS) $(ORIGINAL) $(FILLED) --report $(FILL_MASKS_DIR)/fill_masks.txt \
	> $(FILL_MASKS_DIR)/fill_masks.log 2>&1 || { cat $(FILL_MASKS_DIR)/fill_masks.log; exit 1; }; \
	sed -n '/^fill layer/,$$p' $(FILL_MASKS_DIR)/fill_masks.txt

$(FILL_MASKS_DIR):
	mkdir -p $@

fill-masks: | $(FILL_MASKS_DIR)
	$(call stage,$(FILL_MASKS_DIR)/fill_masks.record,$(FILL_MASKS_INPUTS),$(FILL_MASKS_DIR)/fill_masks.txt,$(fill_masks_run))

# The comparison must fail on copies of FILLED with one Metal2 shape moved by 5 nm, with a
# Metal1 no-fill marker, with Metal1 fill 0.2 um from the outline, with Metal3 fill inside a
# macro and with one logic cell moved, each naming its layer or instances, and on a stream cut
# in half. It must pass FILLED read and written again.
FILL_MASK_BAD_CASES := moved_shape:layer+Metal2.drawing+10/0+in no_fill_marker:layer+Metal1.nofill+8/23 \
	edge_fill:edge+Metal1.filler+8/22 macro_fill:macro+Metal3.filler+30/22 moved_instance:instances+in \
	truncated:read+filled

fill-masks-bad:
	@bad=$(FILL_MASKS_DIR)/bad; rm -rf $$bad; \
	$(KLAYOUT_PYTHON) tests/cases/alter_fill.py $(FILLED) $$bad $(DIE_AREA); \
	for case in $(FILL_MASK_BAD_CASES); do \
	  name=$${case%%:*}; expected=$${case#*:}; expected=$${expected//+/ }; \
	  if $(COMPARE_FILL_MASKS) $(ORIGINAL) $$bad/$$name.gds > $$bad/$$name.log 2>&1; then \
	    cat $$bad/$$name.log; echo "the fill comparison passed the bad case $$name" >&2; exit 1; \
	  fi; \
	  grep "^FAIL $$expected[: ]" $$bad/$$name.log \
	    || { cat $$bad/$$name.log; echo "the fill comparison failed $$name, but not with FAIL $$expected" >&2; exit 1; }; \
	done; \
	$(COMPARE_FILL_MASKS) $(ORIGINAL) $$bad/copy.gds > $$bad/copy.log 2>&1 \
	  || { cat $$bad/copy.log; echo "the fill comparison failed a rewritten copy of the filled layout" >&2; exit 1; }; \
	grep '^PASS fill masks: ' $$bad/copy.log; \
	rm -rf $$bad

# The metal fill of the filled DEF (the database's, which the routing check traces) against the
# fill of the filled GDS: the same boxes on every metal layer. Bad cases: a DEF fill box moved,
# a DEF fill line that is not a box, and a GDS without one fill box.
FILL_DB_DEF ?= $(DESIGN_DIR)/filled/filled.def
FILL_DB_COMPARE_DIR := $(DESIGN_DIR)/fill_db_compare
COMPARE_FILL_DB = $(KLAYOUT_PYTHON) scripts/compare_fill_db.py

.PHONY: fill-db-compare fill-db-compare-bad

fill-db-compare:
	@mkdir -p $(FILL_DB_COMPARE_DIR)
	@$(COMPARE_FILL_DB) --def $(FILL_DB_DEF) --gds $(FILLED) > $(FILL_DB_COMPARE_DIR)/compare.log 2>&1 \
	  || { cat $(FILL_DB_COMPARE_DIR)/compare.log; exit 1; }
	@cat $(FILL_DB_COMPARE_DIR)/compare.log

fill-db-compare-bad:
	@case=$(FILL_DB_COMPARE_DIR)/cases; rm -rf $$case; mkdir -p $$case; \
	$(KLAYOUT_PYTHON) tests/cases/alter_fill_db.py $(FILL_DB_DEF) $(FILLED) $$case > $$case/cases.log 2>&1 \
	  || { cat $$case/cases.log; exit 1; }; \
	expect_failure() { name=$$1; pattern=$$2; shift 2; \
	  if $(COMPARE_FILL_DB) "$$@" > $$case/$$name.log 2>&1; then \
	    cat $$case/$$name.log; echo "FAIL fill-db-compare-bad: the comparison passed $$name" >&2; exit 1; \
	  fi; \
	  grep -q "$$pattern" $$case/$$name.log || { cat $$case/$$name.log; echo "FAIL fill-db-compare-bad: $$name failed otherwise" >&2; exit 1; }; \
	  echo "PASS fill-db-compare-bad: $$name: $$(grep -E "$$pattern" $$case/$$name.log | head -n 1 | cut -c1-110)"; }; \
	expect_failure moved_fill 'Metal2 .* 1 only in the GDS and 1 only in the DEF' --def $$case/moved_fill.def --gds $(FILLED); \
	expect_failure odd_fill '^FAIL fill-db-compare: .*unparsed fill line' --def $$case/odd_fill.def --gds $(FILLED); \
	expect_failure dropped_fill 'Metal3 .* 0 only in the GDS and 1 only in the DEF' --def $(FILL_DB_DEF) --gds $$case/dropped_fill.gds; \
	rm -rf $$case
