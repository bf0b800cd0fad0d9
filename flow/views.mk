# Hand-off views of the final layout, included at the end of scripts/checks.mk

# The views of a layout, which a metal-only change sets to its own for its views targets
VIEWS_LAYOUT = $(DESIGN_DIR)/6_eco.odb
VIEWS_LAYOUT_RECORD = $(DESIGN_DIR)/6_eco.record
VIEWS_GDS = $(DESIGN_DIR)/6_eco.gds
VIEWS_GDS_RECORD = $(DESIGN_DIR)/6_eco_gds.record
VIEWS_CHAINS = $(DESIGN_DIR)/3_scan_chains.txt
VIEWS_RECORDS = $(DESIGN_DIR)
VIEWS_DIR = $(VIEWS_RECORDS)/views
VIEWS_LOG = $(VIEWS_RECORDS)/logs/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# VIEWS_SPEF_DIR may name a sign-off run's parasitics folder of this layout, one CORNER.spef a
# corner, as the whole sign-off does. Without it every corner gets our own extraction.
VIEWS_SPEF_DIR ?=
VIEWS_ENV = KIT_SETUP=$(KIT_DIR)/kit.tcl TOP=$(TOP) LAYOUT=$(VIEWS_LAYOUT) VIEWS=$(VIEWS_DIR) FUNC_SDC=$(FUNC_SDC) \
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
	$(VIEWS_LAYOUT) $(VIEWS_LAYOUT_RECORD)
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

# Each corner and mode in a session of its own, then the GDS and the scan chain list as the
# layout has them
define views_build
	@mkdir -p $(VIEWS_DIR)
	@$(if $(VIEWS_SPEF_DIR),$(VIEWS_SPEF_CHECK),:)
	$(call stage,$(VIEWS_RECORDS)/views_layout.record,$(VIEWS_INPUTS),$(LAYOUT_VIEWS),$(call views_run,layout))
	$(call stage,$(VIEWS_RECORDS)/views_slow.record,$(call corner_inputs,slow_1p08V_125C),\
		$(call corner_views,slow_1p08V_125C),$(call views_run,slow_1p08V_125C))
	$(call stage,$(VIEWS_RECORDS)/views_typ.record,$(call corner_inputs,typ_1p20V_25C),\
		$(call corner_views,typ_1p20V_25C),$(call views_run,typ_1p20V_25C))
	$(call stage,$(VIEWS_RECORDS)/views_fast.record,$(call corner_inputs,fast_1p32V_m40C),\
		$(call corner_views,fast_1p32V_m40C),$(call views_run,fast_1p32V_m40C))
	$(call stage,$(VIEWS_RECORDS)/views_shift_slow.record,$(call shift_inputs,slow_1p08V_125C),\
		$(VIEWS_DIR)/$(TOP)_shift_slow_1p08V_125C.lib,$(call views_run,shift_slow_1p08V_125C))
	$(call stage,$(VIEWS_RECORDS)/views_shift_typ.record,$(call shift_inputs,typ_1p20V_25C),\
		$(VIEWS_DIR)/$(TOP)_shift_typ_1p20V_25C.lib,$(call views_run,shift_typ_1p20V_25C))
	$(call stage,$(VIEWS_RECORDS)/views_shift_fast.record,$(call shift_inputs,fast_1p32V_m40C),\
		$(VIEWS_DIR)/$(TOP)_shift_fast_1p32V_m40C.lib,$(call views_run,shift_fast_1p32V_m40C))
	$(call stage,$(VIEWS_RECORDS)/views_gds.record,$(VIEWS_GDS) $(VIEWS_GDS_RECORD),\
		$(VIEWS_DIR)/$(TOP).gds,cp $(VIEWS_GDS) $(VIEWS_DIR)/$(TOP).gds)
	$(call stage,$(VIEWS_RECORDS)/views_chains.record,$(VIEWS_CHAINS) $(VIEWS_LAYOUT_RECORD),\
		$(VIEWS_DIR)/$(TOP)_scan_chains.txt,cp $(VIEWS_CHAINS) $(VIEWS_DIR)/$(TOP)_scan_chains.txt)
	@$(VIEWS_CHECK_RUN)
endef

views: eco-gds
	$(views_build)

views-check:
	@mkdir -p $(VIEWS_LOG)
	@$(VIEWS_CHECK_RUN)

# $(call views_case,NAME): a copy of the views in the scratch folder NAME, each file a link
views_case = rm -rf $(VIEWS_RECORDS)/$(1) && mkdir -p $(VIEWS_RECORDS)/$(1); \
	for view in $(VIEWS_DIR)/*; do ln -s $$(realpath $$view) $(VIEWS_RECORDS)/$(1)/; done

# The check must fail on each of these copies of the views, on the lines that name its fault:
#   views_bad         the typical Liberty has lost the pin ring_out
#   views_bad_mode    the typical shift model is a copy of the functional one
#   views_bad_reset   the typical shift model has lost the check of rst_n, which clears every
#                     flop in shift
#   views_bad_corner  the fast functional model carries the slow corner's delays, as a session
#                     with several corners loaded writes it
#   views_bad_chains  the scan chain list names a flop that the netlist lacks
define views_check_bad
	@rm -rf $(VIEWS_RECORDS)/views_bad
	python3 tests/cases/drop_view_pin.py $(VIEWS_DIR) $(VIEWS_RECORDS)/views_bad $(TOP)_typ_1p20V_25C.lib ring_out
	@$(call views_read,$(VIEWS_RECORDS)/views_bad,$(VIEWS_LOG)/read_bad.log)
	@if $(CHECK_VIEWS) $(VIEWS_RECORDS)/views_bad --timer $(VIEWS_LOG)/read_bad.log > $(VIEWS_LOG)/check_bad.log 2>&1; then \
	  echo "the views check passed a Liberty without ring_out" >&2; exit 1; \
	fi
	@grep '^FAIL liberty $(TOP)_typ_1p20V_25C.lib: .*missing from $(TOP)_typ_1p20V_25C.lib: ring_out' $(VIEWS_LOG)/check_bad.log
	@grep '^FAIL timer $(TOP)_typ_1p20V_25C.lib: .*ring_out' $(VIEWS_LOG)/check_bad.log
	@rm -rf $(VIEWS_RECORDS)/views_bad

	@$(call views_case,views_bad_mode)
	@rm $(VIEWS_RECORDS)/views_bad_mode/$(TOP)_shift_typ_1p20V_25C.lib
	@sed 's/^library ($(TOP)_typ_/library ($(TOP)_shift_typ_/' $(VIEWS_DIR)/$(TOP)_typ_1p20V_25C.lib \
	  > $(VIEWS_RECORDS)/views_bad_mode/$(TOP)_shift_typ_1p20V_25C.lib
	@$(call views_read,$(VIEWS_RECORDS)/views_bad_mode,$(VIEWS_LOG)/read_bad_mode.log)
	@if $(CHECK_VIEWS) $(VIEWS_RECORDS)/views_bad_mode --timer $(VIEWS_LOG)/read_bad_mode.log > $(VIEWS_LOG)/check_bad_mode.log 2>&1; then \
	  echo "the views check passed a functional model as the shift model" >&2; exit 1; \
	fi
	@grep '^FAIL mode $(TOP)_shift_typ_1p20V_25C.lib: ring_out is timed on ring_clk;' $(VIEWS_LOG)/check_bad_mode.log
	@grep '^FAIL resets $(TOP)_shift_typ_1p20V_25C.lib: .*ring_rst_n has checks on clk ring_clk, the shift mode wants none' \
	  $(VIEWS_LOG)/check_bad_mode.log
	@rm -rf $(VIEWS_RECORDS)/views_bad_mode

	@rm -rf $(VIEWS_RECORDS)/views_bad_reset
	python3 tests/cases/drop_pin_arcs.py $(VIEWS_DIR) $(VIEWS_RECORDS)/views_bad_reset $(TOP)_shift_typ_1p20V_25C.lib rst_n
	@$(call views_read,$(VIEWS_RECORDS)/views_bad_reset,$(VIEWS_LOG)/read_bad_reset.log)
	@if $(CHECK_VIEWS) $(VIEWS_RECORDS)/views_bad_reset --timer $(VIEWS_LOG)/read_bad_reset.log > $(VIEWS_LOG)/check_bad_reset.log 2>&1; then \
	  echo "the views check passed a shift model without the check of rst_n" >&2; exit 1; \
	fi
	@grep '^FAIL resets $(TOP)_shift_typ_1p20V_25C.lib: rst_n has checks on no clock, the shift mode wants clk' \
	  $(VIEWS_LOG)/check_bad_reset.log
	@rm -rf $(VIEWS_RECORDS)/views_bad_reset

	@$(call views_case,views_bad_corner)
	@rm $(VIEWS_RECORDS)/views_bad_corner/$(TOP)_fast_1p32V_m40C.lib
	@sed 's/^library ($(TOP)_slow_1p08V_125C)/library ($(TOP)_fast_1p32V_m40C)/' $(VIEWS_DIR)/$(TOP)_slow_1p08V_125C.lib \
	  > $(VIEWS_RECORDS)/views_bad_corner/$(TOP)_fast_1p32V_m40C.lib
	@$(call views_read,$(VIEWS_RECORDS)/views_bad_corner,$(VIEWS_LOG)/read_bad_corner.log)
	@if $(CHECK_VIEWS) $(VIEWS_RECORDS)/views_bad_corner --timer $(VIEWS_LOG)/read_bad_corner.log > $(VIEWS_LOG)/check_bad_corner.log 2>&1; then \
	  echo "the views check passed a fast model with the slow corner's delays" >&2; exit 1; \
	fi
	@grep '^FAIL corners func: clock-to-output not falling from slow to typ to fast at ' $(VIEWS_LOG)/check_bad_corner.log
	@rm -rf $(VIEWS_RECORDS)/views_bad_corner

	@$(call views_case,views_bad_chains)
	@rm $(VIEWS_RECORDS)/views_bad_chains/$(TOP)_scan_chains.txt
	@sed '2s/{{\([^}]*\)}/{{\1_lost}/' $(VIEWS_DIR)/$(TOP)_scan_chains.txt > $(VIEWS_RECORDS)/views_bad_chains/$(TOP)_scan_chains.txt
	@$(call views_read,$(VIEWS_RECORDS)/views_bad_chains,$(VIEWS_LOG)/read_bad_chains.log)
	@if $(CHECK_VIEWS) $(VIEWS_RECORDS)/views_bad_chains --timer $(VIEWS_LOG)/read_bad_chains.log > $(VIEWS_LOG)/check_bad_chains.log 2>&1; then \
	  echo "the views check passed a chain list with a flop that the netlist lacks" >&2; exit 1; \
	fi
	@grep '^FAIL scan chains: .*1 flops not in $(TOP).v, such as .*_lost' $(VIEWS_LOG)/check_bad_chains.log
	@rm -rf $(VIEWS_RECORDS)/views_bad_chains
endef

views-check-bad: views
	$(views_check_bad)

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
