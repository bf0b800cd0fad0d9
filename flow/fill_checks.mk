# Timing, clock skew and clock slew of the layout with metal fill, and the nets that the fill keeps
# a wider space from. The clock targets take the measurement macros of scripts/measure.mk.

FILL_DIR ?= $(DESIGN_DIR)/filled
FILL_DB ?= $(FILL_DIR)/filled.odb
FILL_BASE_DB ?= $(DESIGN_DIR)/6_eco.odb
FILL_CHECK_DIR ?= $(FILL_DIR)/timing
FILL_MODES := func:$(FUNC_SDC) shift:$(SHIFT_SDC)
FILL_CORNERS := slow fast
fill_mode = $(word 1,$(subst :, ,$(1)))
FILL_MODE_NAMES := $(foreach mode,$(FILL_MODES),$(call fill_mode,$(mode)))
FILL_TIMING_INPUTS = scripts/fill_extract.tcl scripts/fill_timing.tcl scripts/fill_timing.py scripts/fill_capacitance.py \
	$(FUNC_SDC) $(SHIFT_SDC) $(KIT_DIR)/kit.tcl

.PHONY: fill-critical-nets fill-grounded fill-timing fill-timing-bad fill-timing-cap-bad fill-clock-skew fill-clock-slew

FILL_ENV = KIT_SETUP=$(KIT_DIR)/kit.tcl

# $(call fill_extract,DB,TREATMENT,FOLDER): one extraction, none, drawn or grounded, into FOLDER/TREATMENT.spef
fill_extract = log=$(3)/extract_$(2).log; \
	$(FILL_ENV) FILL_DB=$(1) FILL=$(2) SPEF=$(3)/$(2).spef GROUNDED_DB=$(3)/grounded.odb $(PNR) scripts/fill_extract.tcl \
	  > $$log 2>&1 || { tail -n 20 $$log; echo "FAIL $(4): the extraction $(2) of $(1) stopped, see $$log"; exit 1; }; \
	grep '^fill extraction: $(2),' $$log || { echo "FAIL $(4): the extraction $(2) of $(1) ended early, see $$log"; exit 1; }

# $(call fill_session,SCRIPT,MODE:SDC,CORNER,SPEF,DB,FOLDER,NAME,CHECK,SETTINGS): one mode at one corner
fill_session = log=$(strip $(6))/$(strip $(7)).log; \
	$(FILL_ENV) MODE=$(call fill_mode,$(2)) SDC=$(word 2,$(subst :, ,$(2))) CORNER=$(3) SPEF=$(4) TIMING_DB=$(5) $(9) \
	  $(PNR) $(1) > $$log 2>&1 || { tail -n 20 $$log; echo "FAIL $(8): the session $(strip $(7)) stopped, see $$log"; exit 1; }

# The filled layout with every fill shape a ground wire, with its extraction
fill-grounded:
	@$(call measure_need,fill-timing,$(FILL_DB) $(KIT_DIR)/kit.tcl)
	@mkdir -p $(FILL_CHECK_DIR)
	@$(call fill_extract,$(FILL_DB),grounded,$(FILL_CHECK_DIR),fill-timing)

# Hand-off parasitics of each corner, without fill and with grounded fill. The kit's rules hold
# one nominal model, so every corner's file is a link to the same extraction.
fill_spef_views = corners=$$(echo 'source $(KIT_DIR)/kit.tcl; puts [lmap key $$CORNERS { set [string toupper $$key]_CORNER }]' | tclsh); \
	[ -n "$$corners" ] || { echo "FAIL fill-timing: the kit set-up names no corner"; exit 1; }; \
	for corner in $$corners; do \
	  ln -f $(1)/none.spef $(1)/$(TOP)_$$corner.spef && ln -f $(1)/grounded.spef $(1)/$(TOP)_$${corner}_fill.spef || exit 1; \
	done

# $(call fill_timing_session,MODE:SDC,CORNER,EXTRACTION,SPEF,FOLDER): endpoint slacks and pin limits of one session
fill_timing_session = $(call fill_session,scripts/fill_timing.tcl,$(1),$(2),$(4),$(FILL_DB),$(5),\
	  $(call fill_mode,$(1))_$(2)_$(3),fill-timing,EXTRACTION=$(3) \
	  ENDPOINTS=$(5)/$(call fill_mode,$(1))_$(2)_$(3).tsv \
	  LIMITS=$(5)/$(call fill_mode,$(1))_$(2)_$(3).limits.tsv \
	  PATH_NETS=$(5)/$(call fill_mode,$(1))_$(2)_$(3).nets); \
	grep '^fill timing:' $$log > /dev/null || { echo "FAIL fill-timing: no slack in $$log"; exit 1; }; \
	grep '^fill limits:' $$log > /dev/null || { echo "FAIL fill-timing: no slew or capacitance figure in $$log"; exit 1; }

# $(call fill_timing_sessions,FOLDER): every mode and corner on both extractions
fill_timing_sessions = $(foreach mode,$(FILL_MODES),$(foreach corner,$(FILL_CORNERS),$(foreach extraction,none grounded,\
	  $(call fill_timing_session,$(mode),$(corner),$(extraction),$(1)/$(extraction).spef,$(1));)))

# $(call fill_timing_judge,FOLDER): the verdict, into FOLDER/fill_timing.log
fill_timing_judge = status=0; python3 scripts/fill_timing.py --folder $(1) --modes $(FILL_MODE_NAMES) \
	  --corners $(FILL_CORNERS) --report $(1)/fill_timing.txt > $(1)/fill_timing.log 2>&1 || status=$$?; \
	cat $(1)/fill_timing.log; \
	grep -q -E '^(PASS|FAIL) fill-timing:' $(1)/fill_timing.log || { echo "FAIL fill-timing: no verdict from $(1)"; status=1; }; \
	exit $$status

fill-timing: fill-grounded
	@$(call measure_need,fill-timing,$(FILL_TIMING_INPUTS))
	@rm -f $(FILL_CHECK_DIR)/*.tsv $(FILL_CHECK_DIR)/*.nets $(FILL_CHECK_DIR)/fill_timing.*
	@$(call fill_extract,$(FILL_DB),none,$(FILL_CHECK_DIR),fill-timing)
	@$(call fill_extract,$(FILL_DB),drawn,$(FILL_CHECK_DIR),fill-timing)
	@$(call fill_spef_views,$(FILL_CHECK_DIR))
	@$(call fill_timing_sessions,$(FILL_CHECK_DIR))
	@python3 scripts/fill_capacitance.py --without $(FILL_CHECK_DIR)/none.spef --with $(FILL_CHECK_DIR)/grounded.spef \
	  --drawn $(FILL_CHECK_DIR)/drawn.spef --path-nets $(FILL_CHECK_DIR)/func_slow_grounded.nets \
	  --report $(FILL_CHECK_DIR)/fill_capacitance.txt || { echo "FAIL fill-timing: no capacitance record"; exit 1; }
	@rm -f $(FILL_CHECK_DIR)/drawn.spef
	@$(call fill_timing_judge,$(FILL_CHECK_DIR))

# $(call fill_link_tables,FOLDER): links in FOLDER to the tables of fill-timing, all but func at the
# slow corner with grounded fill
fill_link_tables = for table in $(foreach mode,$(FILL_MODES),$(foreach corner,$(FILL_CORNERS),$(foreach extraction,none grounded,\
	    $(call fill_mode,$(mode))_$(corner)_$(extraction)))); do \
	  [ $$table = func_slow_grounded ] || ln -s $(abspath $(FILL_CHECK_DIR))/$$table.tsv $(abspath $(FILL_CHECK_DIR))/$$table.limits.tsv \
	    $(1)/ || exit 1; \
	done

# The check must fail on a copy of the grounded-fill extraction in which the largest net of the
# worst setup path of func at the slow corner carries 40 times its ground capacitance, which puts
# that path below 0, and must stop on a copy of the filled layout with one more fill square laid
# on a wire of that path. Both start from the folder of fill-timing, and the capacitance cases of
# fill-timing-cap-bad run first.
FILL_BAD_DIR = $(FILL_CHECK_DIR)/bad
FILL_LOADED_DIR = $(FILL_BAD_DIR)/loaded
FILL_SHORT_DIR = $(FILL_BAD_DIR)/short
FILL_WORST_NETS = $(FILL_CHECK_DIR)/func_slow_grounded.nets

fill-timing-bad: fill-timing-cap-bad
	@$(call measure_need,fill-timing,$(FILL_DB) $(FILL_CHECK_DIR)/grounded.spef $(FILL_WORST_NETS) $(KIT_DIR)/kit.tcl)
	@rm -rf $(FILL_BAD_DIR) && mkdir -p $(FILL_LOADED_DIR) $(FILL_SHORT_DIR)
	@python3 tests/cases/load_fill_net.py $(FILL_CHECK_DIR)/grounded.spef $(FILL_WORST_NETS) 40 $(FILL_LOADED_DIR)/grounded.spef
	@$(call fill_link_tables,$(FILL_LOADED_DIR))
	@$(call fill_timing_session,$(word 1,$(FILL_MODES)),slow,grounded,$(FILL_LOADED_DIR)/grounded.spef,$(FILL_LOADED_DIR)); \
	  grep '^fill timing:' $$log
	@( $(call fill_timing_judge,$(FILL_LOADED_DIR)) ) > /dev/null || true
	@if grep -q '^PASS fill-timing:' $(FILL_LOADED_DIR)/fill_timing.log; then echo "fill-timing passed the loaded net" >&2; exit 1; fi
	@grep -E '^FAIL fill-timing:.* [1-9][0-9]* of [0-9]+ endpoint checks below 0 ns' $(FILL_LOADED_DIR)/fill_timing.log \
	  || { echo "fill-timing did not fail on the slack of the loaded net" >&2; exit 1; }
	@$(FILL_ENV) SOURCE_DB=$(FILL_DB) TARGET_DB=$(FILL_SHORT_DIR)/filled.odb PATH_NETS=$(FILL_WORST_NETS) \
	  $(PNR) tests/cases/short_fill.tcl > $(FILL_SHORT_DIR)/make.log 2>&1 || { tail -n 20 $(FILL_SHORT_DIR)/make.log; exit 1; }
	@grep '^short fill:' $(FILL_SHORT_DIR)/make.log
	@if ( $(call fill_extract,$(FILL_SHORT_DIR)/filled.odb,grounded,$(FILL_SHORT_DIR),fill-timing) ) > $(FILL_SHORT_DIR)/check.log 2>&1; then \
	  echo "fill-timing took a fill square on a signal wire" >&2; exit 1; \
	fi
	@grep '^FAIL fill-timing: the extraction grounded' $(FILL_SHORT_DIR)/check.log
	@grep -E -m 1 '$(PNR_SHORT_MESSAGE)' $(FILL_SHORT_DIR)/extract_grounded.log \
	  || { echo "fill-timing stopped on the short copy, but not on the short" >&2; exit 1; }
	@rm -f $(FILL_LOADED_DIR)/grounded.spef $(FILL_SHORT_DIR)/filled.odb $(FILL_SHORT_DIR)/grounded.odb

# The check must also fail, naming the net, on a copy of the grounded-fill extraction in which the
# net with the least capacitance slack in func at the slow corner carries 10% more than its limit,
# and must refuse the tables of fill-timing when one session's limit table holds no capacitance
# check. Both start from the folder of fill-timing.
FILL_CAP_BAD_DIR = $(FILL_CHECK_DIR)/bad_capacitance
FILL_NO_FIGURE_DIR = $(FILL_CAP_BAD_DIR)/no_figure

fill-timing-cap-bad:
	@$(call measure_need,fill-timing,$(FILL_DB) $(FILL_CHECK_DIR)/grounded.spef $(FILL_CHECK_DIR)/func_slow_grounded.limits.tsv \
	  $(KIT_DIR)/kit.tcl)
	@rm -rf $(FILL_CAP_BAD_DIR) && mkdir -p $(FILL_CAP_BAD_DIR)
	@python3 tests/cases/overload_fill_net.py $(FILL_CHECK_DIR)/grounded.spef $(FILL_CHECK_DIR)/func_slow_grounded.limits.tsv \
	  $(FILL_CAP_BAD_DIR)/grounded.spef | tee $(FILL_CAP_BAD_DIR)/case.txt
	@$(call fill_link_tables,$(FILL_CAP_BAD_DIR))
	@$(call fill_timing_session,$(word 1,$(FILL_MODES)),slow,grounded,$(FILL_CAP_BAD_DIR)/grounded.spef,$(FILL_CAP_BAD_DIR)); \
	  grep '^fill limits:' $$log
	@( $(call fill_timing_judge,$(FILL_CAP_BAD_DIR)) ) > /dev/null || true
	@if grep -q '^PASS fill-timing:' $(FILL_CAP_BAD_DIR)/fill_timing.log; then echo "fill-timing passed the overloaded net" >&2; exit 1; fi
	@grep -E '^FAIL fill-timing:.* [1-9][0-9]* of [0-9]+ capacitance checks over their limits' $(FILL_CAP_BAD_DIR)/fill_timing.log \
	  | grep -o 'worst capacitance over its limit.*' || { echo "fill-timing did not fail on a capacitance" >&2; exit 1; }
	@net=$$(sed -n 's/^overload fill net: \([^,]*\),.*/\1/p' $(FILL_CAP_BAD_DIR)/case.txt); \
	  grep -E '^ *-[0-9.]+ capacitance +func +slow ' $(FILL_CAP_BAD_DIR)/fill_timing.log | grep -F " $$net " \
	  || { echo "fill-timing did not name the capacitance of $$net" >&2; exit 1; }
	@rm -f $(FILL_CAP_BAD_DIR)/grounded.spef
	@mkdir -p $(FILL_NO_FIGURE_DIR)
	@$(call fill_link_tables,$(FILL_NO_FIGURE_DIR))
	@ln -s $(abspath $(FILL_CHECK_DIR))/func_slow_grounded.tsv $(FILL_NO_FIGURE_DIR)/
	@grep -v '^capacitance' $(FILL_CHECK_DIR)/func_slow_grounded.limits.tsv > $(FILL_NO_FIGURE_DIR)/func_slow_grounded.limits.tsv
	@( $(call fill_timing_judge,$(FILL_NO_FIGURE_DIR)) ) > /dev/null || true
	@grep '^FAIL fill-timing:.* holds no capacitance check' $(FILL_NO_FIGURE_DIR)/fill_timing.log \
	  || { echo "fill-timing took a session without a capacitance figure" >&2; exit 1; }

# Nets that the fill keeps a wider space from, on the layout before fill: every net of a path with
# less setup slack at the slow corner, or less hold slack at the fast corner, in either mode, every
# net whose slew or capacitance comes closer to its limit in any mode at either corner, and every
# clock net
FILL_CRITICAL_DIR := $(FILL_DIR)/critical
FILL_KEEPOUT_NETS ?= $(FILL_DIR)/fill_keepout_nets.txt
# With the clock tree's nets and the hold-critical nets alone kept clear, no path lost more than
# 0.51 ns of setup slack at the slow corner (jerez_chn) or 0.066 ns of hold slack at the fast one,
# so a path is kept clear where fill could take twice that loss from it
FILL_SETUP_SLACK_NS := 1.0
FILL_HOLD_SLACK_NS := 0.13
# Grounded, the fill of release 1.5 raised the extracted capacitance of a net by 124.1% at most
# (make fill-timing on jerez_chn_l6 before these nets were kept clear; 121.9% and 123.4% on the two
# levels after), and the timer's slew and load at a pin by less. A net above 1 / 2.241 = 44.6% of
# its slew or capacitance limit without fill could thus pass the limit with fill, so every net
# above 44% is kept clear.
FILL_SLEW_SHARE := 0.44
FILL_CAPACITANCE_SHARE := 0.44
FILL_CRITICAL_LIMITS = --slew-share $(FILL_SLEW_SHARE) --capacitance-share $(FILL_CAPACITANCE_SHARE)

fill-critical-nets:
	@$(call measure_need,fill-critical-nets,$(FILL_BASE_DB) $(KIT_DIR)/kit.tcl)
	@rm -rf $(FILL_CRITICAL_DIR) && mkdir -p $(FILL_CRITICAL_DIR)
	@$(call fill_extract,$(FILL_BASE_DB),none,$(FILL_CRITICAL_DIR),fill-critical-nets)
	@$(foreach mode,$(FILL_MODES),$(foreach corner,$(FILL_CORNERS),\
	  $(call fill_session,scripts/fill_critical_nets.tcl,$(mode),$(corner),$(FILL_CRITICAL_DIR)/none.spef,$(FILL_BASE_DB),\
	    $(FILL_CRITICAL_DIR),nets_$(call fill_mode,$(mode))_$(corner),fill-critical-nets,\
	    NETS_TABLE=$(FILL_CRITICAL_DIR)/nets_$(call fill_mode,$(mode))_$(corner).tsv); \
	  grep '^critical nets:' $$log;))
	@python3 scripts/fill_critical_nets.py --folder $(FILL_CRITICAL_DIR) --modes $(FILL_MODE_NAMES) \
	  --setup-corner slow --hold-corner fast --setup-ns $(FILL_SETUP_SLACK_NS) --hold-ns $(FILL_HOLD_SLACK_NS) $(FILL_CRITICAL_LIMITS) \
	  --output $(FILL_KEEPOUT_NETS) --report $(FILL_CRITICAL_DIR)/fill_critical_nets.txt
	@rm -f $(FILL_CRITICAL_DIR)/none.spef

# The lister's cases on copies of the tables of make fill-critical-nets: a net pushed to 0 ns of
# setup or hold slack, or to 99% of its slew or capacitance limit, in the last mode alone must be
# listed, and tables of different layouts, tables without a clock net and a cut row must be refused
FILL_CRITICAL_BAD_DIR := $(FILL_CRITICAL_DIR)/cases
FILL_CRITICAL_TABLES = $(foreach mode,$(FILL_MODE_NAMES),$(foreach corner,slow fast,$(FILL_CRITICAL_DIR)/nets_$(mode)_$(corner).tsv))
fill_critical_case = python3 tests/cases/alter_critical_tables.py --folder $(FILL_CRITICAL_DIR) --out $(FILL_CRITICAL_BAD_DIR)/$(1) \
	  --modes $(FILL_MODE_NAMES) --setup-corner slow --hold-corner fast --case $(1) > $(FILL_CRITICAL_BAD_DIR)/$(1).case; \
	status=0; python3 scripts/fill_critical_nets.py --folder $(FILL_CRITICAL_BAD_DIR)/$(1) --modes $(FILL_MODE_NAMES) \
	  --setup-corner slow --hold-corner fast --setup-ns $(FILL_SETUP_SLACK_NS) --hold-ns $(FILL_HOLD_SLACK_NS) $(FILL_CRITICAL_LIMITS) \
	  --output $(FILL_CRITICAL_BAD_DIR)/$(1).nets --report $(FILL_CRITICAL_BAD_DIR)/$(1).txt > $(FILL_CRITICAL_BAD_DIR)/$(1).log 2>&1 \
	  || status=$$?; net=$$(sed -n 's/^net //p' $(FILL_CRITICAL_BAD_DIR)/$(1).case)

.PHONY: fill-critical-nets-bad
fill-critical-nets-bad:
	@$(call measure_need,fill-critical-nets-bad,$(FILL_CRITICAL_TABLES))
	@rm -rf $(FILL_CRITICAL_BAD_DIR) && mkdir -p $(FILL_CRITICAL_BAD_DIR)
	@for case in setup_one_mode hold_one_mode slew_one_mode capacitance_one_mode; do \
	  $(call fill_critical_case,$$case); \
	  [ $$status -eq 0 ] && grep -qx "$$net" $(FILL_CRITICAL_BAD_DIR)/$$case.nets \
	    || { cat $(FILL_CRITICAL_BAD_DIR)/$$case.log; echo "FAIL fill-critical-nets-bad: $$case did not list $$net"; exit 1; }; \
	  echo "PASS fill-critical-nets-bad: $$case lists $$net"; \
	done
	@for case in missing_net no_clock garbled; do \
	  $(call fill_critical_case,$$case); \
	  [ $$status -ne 0 ] && grep -q '^FAIL fill-critical-nets:' $(FILL_CRITICAL_BAD_DIR)/$$case.log \
	    || { cat $(FILL_CRITICAL_BAD_DIR)/$$case.log; echo "FAIL fill-critical-nets-bad: $$case was not refused"; exit 1; }; \
	  echo "PASS fill-critical-nets-bad: $$case refused: $$(grep '^FAIL' $(FILL_CRITICAL_BAD_DIR)/$$case.log | cut -c1-120)"; \
	done

# Clock skew and insertion, and clock slew against the layout before fill, each on the grounded
# copy with its own extraction. The skew of the layout before fill is measured beside it.
FILL_GROUNDED_DB = $(FILL_CHECK_DIR)/grounded.odb
FILL_CLOCK_DIR = $(FILL_CHECK_DIR)/clock

.PHONY: fill-clock-slew-bad

fill-clock-skew: fill-grounded
	@$(MAKE) -s --no-print-directory clock-skew MEASURE_DB=$(FILL_BASE_DB) MEASURE_DIR=$(FILL_CLOCK_DIR)/base > /dev/null || true
	@base=$$(grep -E '^(PASS|FAIL) clock-skew:' $(FILL_CLOCK_DIR)/base/clock_skew.log) \
	  || { echo "FAIL clock-skew: no figure of $(FILL_BASE_DB)"; exit 1; }; echo "before fill: $$base"
	@$(MAKE) -s --no-print-directory clock-skew MEASURE_DB=$(FILL_GROUNDED_DB) MEASURE_DIR=$(FILL_CLOCK_DIR)

# $(call clock_slew_reference,DB,NAME): the slews of a database, recorded to be judged against
clock_slew_reference = $(MEASURE_ENV) MEASURE_DB=$(1) MEASURE_REPORT=$(MEASURE_DIR)/$(2).txt $(PNR) scripts/clock_slew.tcl \
	> $(MEASURE_DIR)/$(2).log 2>&1 || { tail -n 20 $(MEASURE_DIR)/$(2).log; echo "FAIL clock-slew: no slews of $(1)"; exit 1; }; \
	grep '^clock-slew: recorded' $(MEASURE_DIR)/$(2).log

fill-clock-slew: private MEASURE_DIR := $(FILL_CLOCK_DIR)
fill-clock-slew: fill-grounded
	@mkdir -p $(FILL_CLOCK_DIR)
	@$(call measure_need,clock-slew,$(FILL_BASE_DB) $(KIT_DIR)/kit.tcl)
	@$(call clock_slew_reference,$(FILL_BASE_DB),base_clock_slew)
	@$(call measure_run,clock-slew,scripts/clock_slew.tcl,clock_slew,\
	  MEASURE_DB=$(FILL_GROUNDED_DB) CLOCK_SLEW_REFERENCE=$(FILL_CLOCK_DIR)/base_clock_slew.tsv)

# The slew check must fail on the base with one clock leaf driven by the weakest buffer. That copy
# is timed from its placement, so the reference is the base timed from its placement too, and the
# worst slew must lie on the weakened leaf.
FILL_CLOCK_BAD_DIR = $(FILL_CLOCK_DIR)/bad

fill-clock-slew-bad: private MEASURE_DIR := $(FILL_CLOCK_BAD_DIR)
fill-clock-slew-bad:
	@rm -rf $(FILL_CLOCK_BAD_DIR) && mkdir -p $(FILL_CLOCK_BAD_DIR)
	@$(call measure_need,clock-slew,$(FILL_BASE_DB) $(KIT_DIR)/kit.tcl)
	@for copy in unrouted:0 bad_weak_clock_leaf:1; do \
	  $(MEASURE_ENV) SOURCE_DB=$(FILL_BASE_DB) TARGET_DB=$(FILL_CLOCK_BAD_DIR)/$${copy%:*}.odb WEAKEN=$${copy#*:} \
	    $(PNR) tests/cases/weak_clock_leaf.tcl > $(FILL_CLOCK_BAD_DIR)/$${copy%:*}_make.log 2>&1 \
	    || { tail -n 20 $(FILL_CLOCK_BAD_DIR)/$${copy%:*}_make.log; exit 1; }; \
	done; grep '^weak clock leaf:' $(FILL_CLOCK_BAD_DIR)/bad_weak_clock_leaf_make.log
	@$(call clock_slew_reference,$(FILL_CLOCK_BAD_DIR)/unrouted.odb,unrouted_clock_slew)
	@( $(call measure_run,clock-slew,scripts/clock_slew.tcl,bad_weak_clock_leaf,\
	  MEASURE_DB=$(FILL_CLOCK_BAD_DIR)/bad_weak_clock_leaf.odb CLOCK_SLEW_REFERENCE=$(FILL_CLOCK_BAD_DIR)/unrouted_clock_slew.tsv) ) \
	  > /dev/null || true
	@$(call measure_bad,clock-slew,bad_weak_clock_leaf,[1-9][0-9]* of [0-9]+ cases)
	@awk '$$8 == "no" { sub(/,$$/, "", $$9); print $$9 }' $(FILL_CLOCK_BAD_DIR)/bad_weak_clock_leaf.txt \
	  | grep -F -x -f $(FILL_CLOCK_BAD_DIR)/bad_weak_clock_leaf.odb.pins \
	  || { echo "clock-slew failed the weak leaf's copy, but its worst slew is not on that leaf" >&2; exit 1; }
	@rm -f $(FILL_CLOCK_BAD_DIR)/*.odb $(FILL_CLOCK_BAD_DIR)/*.odb.pins
