# Scan shift and four-state reset simulations, included by scripts/checks.mk
include tools/sim.mk

.PHONY: scan-check scan-check-bad reset-check reset-check-bad

SIM_CHECK_DIR ?= $(DESIGN_DIR)/sim_checks
STAGE ?= place
SCAN_CHAINS = $(DESIGN_DIR)/3_scan_chains.txt

# Netlist of each stage, or the DEF that it is written from
scan_source_place = --def $(DESIGN_DIR)/3_place.def
scan_source_cts = --def $(DESIGN_DIR)/4_cts.def
scan_source_route = --netlist $(DESIGN_DIR)/final.v
scan_source_eco = --netlist $(DESIGN_DIR)/6_eco.v

SCAN_CHECK = scripts/scan_shift_check --kit $(KIT_DIR)/kit.tcl --top $(TOP) --layout '$(PNR)' --simulator '$(SIM_CHECK)'
RESET_CHECK = scripts/reset_x_check --kit $(KIT_DIR)/kit.tcl --simulator '$(SIM_CHECK)'

scan-check:
	@if [ -z '$(scan_source_$(STAGE))' ]; then echo "scan-check: STAGE is one of place, cts, route, eco" >&2; exit 1; fi
	$(SCAN_CHECK) $(scan_source_$(STAGE)) --chains $(SCAN_CHAINS) --work $(SIM_CHECK_DIR)/scan_$(STAGE) --name "scan-check $(STAGE)"

# The check must pass the placed design and fail on a DEF with one scan data pin open, on a
# netlist with one flop bypassed and on a chain list without chain 9
scan-check-bad:
	@$(MAKE) --no-print-directory scan-check STAGE=place
	@bad=$(SIM_CHECK_DIR)/scan_bad; rm -rf $$bad; mkdir -p $$bad; \
	python3 tests/cases/break_chain.py $(DESIGN_DIR)/3_place.def $$bad/open.def; \
	python3 tests/cases/bypass_scan_flop.py $(SIM_CHECK_DIR)/scan_place/$(TOP).v $(SCAN_CHAINS) $$bad/bypass.v 5 100; \
	grep -v '^9 ' $(SCAN_CHAINS) > $$bad/no_chain_9.txt; \
	for case in "open:--def $$bad/open.def --chains $(SCAN_CHAINS):is open" \
	    "bypass:--netlist $$bad/bypass.v --chains $(SCAN_CHAINS):forks" \
	    "no_chain_9:--netlist $(SIM_CHECK_DIR)/scan_place/$(TOP).v --chains $$bad/no_chain_9.txt:chain 9 is not in"; do \
	  name=$${case%%:*}; rest=$${case#*:}; source=$${rest%%:*}; expected=$${rest#*:}; \
	  if $(SCAN_CHECK) $$source --work $$bad/$$name --name "scan-check $$name" > $$bad/$$name.log 2>&1; then \
	    cat $$bad/$$name.log; echo "scan-check passed the bad case $$name" >&2; exit 1; \
	  fi; \
	  grep -q "SCAN SHIFT FAIL" $$bad/$$name/scan_shift.log && grep -q "$$expected" $$bad/$$name.log \
	    || { cat $$bad/$$name.log; echo "scan-check failed $$name, but not on the simulation and '$$expected'" >&2; exit 1; }; \
	  grep -E "^chain [0-9]+: after|no length|$$expected|^scan-check" $$bad/$$name.log; \
	done

# The RTL and the netlist of a stage: the routed one in CI, the one after the ECO in sign-off.
# A netlist that is not built fails the check.
reset_netlist_route = $(DESIGN_DIR)/final.v
reset_netlist_eco = $(DESIGN_DIR)/6_eco.v

reset-check:
	@if [ -z '$(reset_netlist_$(STAGE))' ]; then echo "reset-check: STAGE is route or eco" >&2; exit 1; fi
	@failed=0; \
	$(RESET_CHECK) --rtl $(RTL_LIST) --work $(SIM_CHECK_DIR)/reset_rtl --name "reset-check rtl" || failed=1; \
	$(RESET_CHECK) --netlist $(reset_netlist_$(STAGE)) --chains $(SCAN_CHAINS) --work $(SIM_CHECK_DIR)/reset_$(STAGE) \
	  --name "reset-check $(STAGE)" || failed=1; \
	exit $$failed

# The check must fail on a copy of the RTL whose output queue valid flags have no reset
reset-check-bad:
	@bad=$(SIM_CHECK_DIR)/reset_bad; rm -rf $$bad; \
	python3 tests/cases/drop_reset.py rtl $$bad/rtl; \
	if $(RESET_CHECK) --rtl $$bad/rtl/files.f --work $$bad --name "reset-check no_reset" > $$bad/check.log 2>&1; then \
	  cat $$bad/check.log; echo "reset-check passed the RTL without the queue reset" >&2; exit 1; \
	fi; \
	grep "^failed: det_valid" $$bad/check.log || { cat $$bad/check.log; echo "reset-check failed, but not on det_valid" >&2; exit 1; }; \
	grep "^reset-check" $$bad/check.log
