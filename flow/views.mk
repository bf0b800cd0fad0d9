# Hand-off views of the final layout, included at the end of scripts/checks.mk

VIEWS_DIR = $(DESIGN_DIR)/views
VIEWS_LOG = $(LAYOUT_LOGS)/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# VIEWS_SPEF_DIR may name a sign-off run's parasitics folder of this layout, one CORNER.spef a
# corner, as the whole sign-off does. Without it every corner gets our own extraction.
VIEWS_SPEF_DIR ?=
VIEWS_ENV = KIT_SETUP=$(KIT_DIR)/kit.tcl TOP=$(TOP) BUILD=$(DESIGN_DIR) VIEWS=$(VIEWS_DIR) FUNC_SDC=$(FUNC_SDC) \
	SHIFT_SDC=$(SHIFT_SDC) SPEF_DIR=$(VIEWS_SPEF_DIR)

# $(call views_run,VIEW): one session of flow/views.tcl, for the layout views, a corner or shift_CORNER
ifeq ($(PNR),)
views_run = echo "views: tools/tools.mk sets no PNR command" >&2; exit 1
views_read = $(views_run)
else
views_run = : $(PNR_VERSION); mkdir -p $(VIEWS_LOG); \
	$(VIEWS_ENV) VIEW=$(1) $(PNR) flow/views.tcl > $(VIEWS_LOG)/$(1).log 2>&1 \
	|| { tail -n 20 $(VIEWS_LOG)/$(1).log; exit 1; }; \
	grep -E '^(views:|worst slack|Found)' $(VIEWS_LOG)/$(1).log

# $(call views_read,FOLDER,LOG): the layout tool's and the timer's reading of a views folder
views_read = KIT_SETUP=$(KIT_DIR)/kit.tcl TOP=$(TOP) VIEWS=$(1) $(PNR) scripts/read_views.tcl > $(2) 2>&1 \
	|| { tail -n 20 $(2); exit 1; }; \
	grep '^read $(TOP)_' $(2)
endif

VIEWS_INPUTS = flow/views.tcl $(FUNC_SDC) $(SHIFT_SDC) /opt/signoff/sdc.tcl $(KIT_DIR)/kit.tcl \
	$(DESIGN_DIR)/6_eco.odb $(DESIGN_DIR)/6_eco.record
LAYOUT_VIEWS = $(addprefix $(VIEWS_DIR)/,$(TOP).lef $(TOP).v $(TOP).pg.v $(TOP)_func.sdc $(TOP)_shift.sdc)
corner_views = $(VIEWS_DIR)/$(TOP)_$(1).lib $(VIEWS_DIR)/$(TOP)_$(1).spef
corner_inputs = $(VIEWS_INPUTS) $(if $(VIEWS_SPEF_DIR),$(VIEWS_SPEF_DIR)/$(1).spef)
shift_inputs = $(VIEWS_INPUTS) $(call corner_views,$(1))

# A named parasitics folder must hold every corner's SPEF
VIEWS_SPEF_CHECK = for corner in $(VIEW_CORNERS); do \
	  [ -f $(VIEWS_SPEF_DIR)/$$corner.spef ] || { echo "views: $(VIEWS_SPEF_DIR)/$$corner.spef is missing" >&2; exit 1; }; \
	done

# Pins and directions agree across LEF, Liberty, netlists, SPEF and SDC, and every Liberty reads
CHECK_VIEWS = python3 scripts/check_views.py --cell $(TOP)
VIEWS_CHECK_RUN = $(call views_read,$(VIEWS_DIR),$(VIEWS_LOG)/read.log); \
	$(CHECK_VIEWS) $(VIEWS_DIR) --timer $(VIEWS_LOG)/read.log

.PHONY: views views-spef views-check views-check-bad views-spef-bad

views-spef:
	@$(if $(VIEWS_SPEF_DIR),$(VIEWS_SPEF_CHECK),:)

views: eco-gds views-spef
	@mkdir -p $(VIEWS_DIR)
	$(call stage,$(DESIGN_DIR)/views_layout.record,$(VIEWS_INPUTS),$(LAYOUT_VIEWS),$(call views_run,layout))
	$(call stage,$(DESIGN_DIR)/views_slow.record,$(call corner_inputs,slow_1p08V_125C),\
		$(call corner_views,slow_1p08V_125C),$(call views_run,slow_1p08V_125C))
	$(call stage,$(DESIGN_DIR)/views_typ.record,$(call corner_inputs,typ_1p20V_25C),\
		$(call corner_views,typ_1p20V_25C),$(call views_run,typ_1p20V_25C))
	$(call stage,$(DESIGN_DIR)/views_fast.record,$(call corner_inputs,fast_1p32V_m40C),\
		$(call corner_views,fast_1p32V_m40C),$(call views_run,fast_1p32V_m40C))
	$(call stage,$(DESIGN_DIR)/views_shift_slow.record,$(call shift_inputs,slow_1p08V_125C),\
		$(VIEWS_DIR)/$(TOP)_shift_slow_1p08V_125C.lib,$(call views_run,shift_slow_1p08V_125C))
	$(call stage,$(DESIGN_DIR)/views_shift_typ.record,$(call shift_inputs,typ_1p20V_25C),\
		$(VIEWS_DIR)/$(TOP)_shift_typ_1p20V_25C.lib,$(call views_run,shift_typ_1p20V_25C))
	$(call stage,$(DESIGN_DIR)/views_shift_fast.record,$(call shift_inputs,fast_1p32V_m40C),\
		$(VIEWS_DIR)/$(TOP)_shift_fast_1p32V_m40C.lib,$(call views_run,shift_fast_1p32V_m40C))
	$(call stage,$(DESIGN_DIR)/views_gds.record,$(DESIGN_DIR)/6_eco.gds $(DESIGN_DIR)/6_eco_gds.record,\
		$(VIEWS_DIR)/$(TOP).gds,cp $(DESIGN_DIR)/6_eco.gds $(VIEWS_DIR)/$(TOP).gds)
	@$(VIEWS_CHECK_RUN)

views-check:
	@mkdir -p $(VIEWS_LOG)
	@$(VIEWS_CHECK_RUN)

# The check must fail on views where the typical corner's Liberty has lost the pin ring_out
views-check-bad: views
	@rm -rf $(DESIGN_DIR)/views_bad
	python3 tests/cases/drop_view_pin.py $(VIEWS_DIR) $(DESIGN_DIR)/views_bad $(TOP)_typ_1p20V_25C.lib ring_out
	@$(call views_read,$(DESIGN_DIR)/views_bad,$(VIEWS_LOG)/read_bad.log)
	@if $(CHECK_VIEWS) $(DESIGN_DIR)/views_bad --timer $(VIEWS_LOG)/read_bad.log > $(VIEWS_LOG)/check_bad.log 2>&1; then \
	  echo "the views check passed a Liberty without ring_out" >&2; exit 1; \
	fi
	@grep '^FAIL liberty $(TOP)_typ_1p20V_25C.lib: .*missing from $(TOP)_typ_1p20V_25C.lib: ring_out' $(VIEWS_LOG)/check_bad.log
	@grep '^FAIL timer $(TOP)_typ_1p20V_25C.lib: .*ring_out' $(VIEWS_LOG)/check_bad.log
	@rm -rf $(DESIGN_DIR)/views_bad

# It must fail too where the typical shift model is a copy of the functional one
	@rm -rf $(DESIGN_DIR)/views_bad_mode && mkdir -p $(DESIGN_DIR)/views_bad_mode
	@for view in $(VIEWS_DIR)/*; do ln -s $$(realpath $$view) $(DESIGN_DIR)/views_bad_mode/; done
	@rm $(DESIGN_DIR)/views_bad_mode/$(TOP)_shift_typ_1p20V_25C.lib
	@sed 's/^library ($(TOP)_typ_/library ($(TOP)_shift_typ_/' $(VIEWS_DIR)/$(TOP)_typ_1p20V_25C.lib \
	  > $(DESIGN_DIR)/views_bad_mode/$(TOP)_shift_typ_1p20V_25C.lib
	@$(call views_read,$(DESIGN_DIR)/views_bad_mode,$(VIEWS_LOG)/read_bad_mode.log)
	@if $(CHECK_VIEWS) $(DESIGN_DIR)/views_bad_mode --timer $(VIEWS_LOG)/read_bad_mode.log > $(VIEWS_LOG)/check_bad_mode.log 2>&1; then \
	  echo "the views check passed a functional model as the shift model" >&2; exit 1; \
	fi
	@grep '^FAIL mode $(TOP)_shift_typ_1p20V_25C.lib: ring_out is timed on ring_clk;' $(VIEWS_LOG)/check_bad_mode.log
	@grep '^FAIL resets $(TOP)_shift_typ_1p20V_25C.lib: .*ring_rst_n has checks on clk ring_clk, the shift mode wants none' \
	  $(VIEWS_LOG)/check_bad_mode.log
	@rm -rf $(DESIGN_DIR)/views_bad_mode

# And where the typical shift model has lost the check of rst_n, which clears every flop in shift
	@rm -rf $(DESIGN_DIR)/views_bad_reset
	python3 tests/cases/drop_pin_arcs.py $(VIEWS_DIR) $(DESIGN_DIR)/views_bad_reset $(TOP)_shift_typ_1p20V_25C.lib rst_n
	@$(call views_read,$(DESIGN_DIR)/views_bad_reset,$(VIEWS_LOG)/read_bad_reset.log)
	@if $(CHECK_VIEWS) $(DESIGN_DIR)/views_bad_reset --timer $(VIEWS_LOG)/read_bad_reset.log > $(VIEWS_LOG)/check_bad_reset.log 2>&1; then \
	  echo "the views check passed a shift model without the check of rst_n" >&2; exit 1; \
	fi
	@grep '^FAIL resets $(TOP)_shift_typ_1p20V_25C.lib: rst_n has checks on no clock, the shift mode wants clk' \
	  $(VIEWS_LOG)/check_bad_reset.log
	@rm -rf $(DESIGN_DIR)/views_bad_reset

# The views must refuse a parasitics folder that lacks the typical corner's SPEF
views-spef-bad:
	@rm -rf $(DESIGN_DIR)/spef_bad && mkdir -p $(DESIGN_DIR)/spef_bad
	@touch $(DESIGN_DIR)/spef_bad/slow_1p08V_125C.spef $(DESIGN_DIR)/spef_bad/fast_1p32V_m40C.spef
	@mkdir -p $(VIEWS_LOG)
	@if $(MAKE) -s views-spef VIEWS_SPEF_DIR=$(DESIGN_DIR)/spef_bad > $(VIEWS_LOG)/spef_bad.log 2>&1; then \
	  echo "the views took a parasitics folder without the typical corner's SPEF" >&2; exit 1; \
	fi
	@grep '^views: $(DESIGN_DIR)/spef_bad/typ_1p20V_25C.spef is missing' $(VIEWS_LOG)/spef_bad.log
	@rm -rf $(DESIGN_DIR)/spef_bad
