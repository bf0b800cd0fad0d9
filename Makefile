# Jerez-CHN block build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := synth

# Level: jerez_chn (release 1.0) or its six-lane derivative jerez_chn_l6
LEVEL := jerez_chn
ifeq ($(wildcard levels/$(LEVEL).mk),)
$(error LEVEL=$(LEVEL) has no levels/$(LEVEL).mk)
endif
LEVEL_FILE := levels/$(LEVEL).mk
include $(LEVEL_FILE)

BUILD := build
KIT_DIR := $(BUILD)/kit
DESIGN_DIR := $(BUILD)/$(LEVEL)
THREADS := 4
$(shell mkdir -p $(KIT_DIR) $(DESIGN_DIR))

# The release that the checkout builds, which names its hashes in runs/
RELEASE := 2.0

KIT_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
RTL_LIST := rtl/files.f
RTL_FILES := $(RTL_LIST) $(sort $(wildcard rtl/*.sv rtl/*.svh rtl/*.v) $(shell grep -v '^[+-]' $(RTL_LIST) 2>/dev/null))
FUNC_SDC := constraints/jerez_chn_func.sdc
SHIFT_SDC := constraints/jerez_chn_shift.sdc

include tools/tools.mk

# A stage runs its command unless its record holds the sha256 of its inputs and command, and
# of its outputs as its last good run left them, so dates never decide.
#   $(call stage,RECORD,INPUTS,OUTPUTS,COMMAND)
define stage
	$(file >$(1).cmd,$(4))
	@inputs=$$(sha256sum $(2) $(1).cmd | sha256sum | cut -c1-64); \
	outputs=$$(sha256sum $(3) 2>/dev/null | sha256sum | cut -c1-64 || true); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$inputs $$outputs" ]; then \
	  echo "$(basename $(notdir $(1))): inputs unchanged"; \
	else \
	  rm -f $(1); \
	  ( $(4) ); \
	  echo "$$inputs $$(sha256sum $(3) | sha256sum | cut -c1-64)" > $(1); \
	fi
endef

.PHONY: kit synth equiv floorplan place

# Kit set-up
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_FILES := $(wildcard $(KIT_REF)/sg13g2_stdcell/lib/*.lib $(KIT_REF)/sg13g2_stdcell/lef/*.lef) \
	$(foreach macro,$(KIT_MACROS),$(wildcard $(KIT_REF)/sg13g2_sram/lib/$(macro)_*.lib $(KIT_REF)/sg13g2_sram/lef/$(macro).lef))
KIT_INPUTS := flow/kit/make_kit.tcl $(KIT_FILES)
KIT_OUTPUTS := $(KIT_DIR)/kit.tcl $(KIT_DIR)/dont_use.txt $(KIT_DIR)/clock_cells.txt
KIT_RUN = : $(PDK_ROOT); tclsh flow/kit/make_kit.tcl $(KIT_DIR) $(KIT_MACROS)

kit:
	$(call stage,$(KIT_DIR)/kit.record,$(KIT_INPUTS),$(KIT_OUTPUTS),$(KIT_RUN))

# Synthesis at the slow corner
SYNTH_INPUTS = $(RTL_FILES) $(FUNC_SDC) /opt/signoff/sdc.tcl $(SYNTH_FILES) $(KIT_DIR)/kit.tcl $(KIT_DIR)/kit.record
SYNTH_OUTPUTS := $(DESIGN_DIR)/synth.v $(DESIGN_DIR)/ref.v $(DESIGN_DIR)/ref.v.boxes $(DESIGN_DIR)/ref.found \
	$(DESIGN_DIR)/synth_cells.tsv

synth: kit
	$(call stage,$(DESIGN_DIR)/synth.record,$(SYNTH_INPUTS),$(SYNTH_OUTPUTS),$(SYNTH_RUN))

# Equivalence of the synthesized netlist with the RTL
EQUIV_INPUTS = $(SYNTH_OUTPUTS) $(DESIGN_DIR)/synth.record $(EQUIV_FILES) $(KIT_DIR)/kit.tcl

equiv: synth
	$(call stage,$(DESIGN_DIR)/equiv.record,$(EQUIV_INPUTS),$(EQUIV_DIR)/report.json,$(EQUIV_RUN))

# Floorplan, placement and the later layout stages
ifneq ($(wildcard flow/layout.mk),)
include flow/layout.mk
include flow/route.mk
include flow/fill.mk
include flow/fill_checks.mk
include flow/fill_masks.mk
else
floorplan place:
	@echo "$@: flow/layout.mk is not in this checkout" >&2; exit 1
endif

include scripts/checks.mk
