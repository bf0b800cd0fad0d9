# Layer densities of a GDS over its outline and in the kit's density windows

.PHONY: density density-bad

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_LAYER_PROPERTIES ?= $(KIT_KLAYOUT)/tech/sg13g2.lyp
KIT_DENSITY_DECK := $(KIT_KLAYOUT)/tech/drc/rule_decks/density.drc
KIT_DENSITY_RULES := $(KIT_KLAYOUT)/tech/drc/rule_decks/sg13g2_tech_default.json \
	$(KIT_KLAYOUT)/python/sg13g2_pycell_lib/sg13g2_tech_mod.json

# Densities of GDS (the level's 1.3 layout unless given) over the outline and in the kit's
# windows, in build/LEVEL/density/ under the GDS's own name
GDS ?= $(DESIGN_DIR)/eco_rev02/rev02.gds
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
