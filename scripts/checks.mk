# Landing checks and unit tests
.PHONY: ci tools-check vectors-check unit unit-front unit-correlator unit-ring unit-top unit-levels unit-core-reset \
	unit-status-counters unit-status-counters-bad floorplan-check release-compare release-compare-bad release-hashes \
	check-spares check-spares-bad

ci:
	scripts/ci_checks.sh

tools-check:
	@missing=0; for command in $(TOOL_COMMANDS); do \
	  command -v $$command >/dev/null 2>&1 || { echo "missing: $$command"; missing=1; }; \
	done; exit $$missing

# The level's committed vectors equal what the generator writes now, with no run on one side only
vectors-check:
	rm -rf $(DESIGN_DIR)/vectors
	python3 tests/cases/gen_cases.py --lanes $(LANES) --out $(DESIGN_DIR)/vectors
	@[ -d $(VECTORS) ] || { echo "FAIL vectors: $(VECTORS) is missing"; exit 1; }
	@status=0; \
	for run in $$(ls $(DESIGN_DIR)/vectors); do \
	  if [ -d $(VECTORS)/$$run ]; then diff -r -q $(VECTORS)/$$run $(DESIGN_DIR)/vectors/$$run || status=1; \
	  else echo "generator run $$run is not in $(VECTORS)"; status=1; fi; \
	done; \
	for run in $$(ls $(VECTORS)); do \
	  [ -d $(DESIGN_DIR)/vectors/$$run ] || { echo "$(VECTORS)/$$run has no generator run"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL vectors: $(VECTORS) is not what the generator writes with --lanes $(LANES)"; exit 1; fi; \
	echo "vectors: every run of $(VECTORS) equals what the generator writes with --lanes $(LANES)"

unit: unit-front unit-correlator unit-ring unit-top unit-levels

unit-front:
	python3 tests/unit/front_end/run.py --seed 1

unit-correlator:
	BUILD_DIR=$(abspath $(BUILD))/unit/correlator sh tests/unit/correlator/run.sh

unit-ring:
	$(MAKE) -C tests/unit/ring run BUILD=$(abspath $(BUILD))/unit/ring

unit-top:
	$(MAKE) -C tests/unit/top_smoke run BUILD=$(abspath $(BUILD))/unit/top_smoke

# The core reset and status counter tests take the level's lanes and defines, so they run at every level
UNIT_LEVELS := $(basename $(notdir $(wildcard levels/*.mk)))
UNIT_DIR = $(abspath $(BUILD))/unit

unit-levels:
	@for level in $(UNIT_LEVELS); do \
	  $(MAKE) -s --no-print-directory LEVEL=$$level unit-core-reset unit-status-counters unit-status-counters-bad || exit 1; \
	done

unit-core-reset:
	@mkdir -p $(UNIT_DIR)/core_reset
	@$(MAKE) -s -C tests/unit/core_reset run BUILD=$(UNIT_DIR)/core_reset/$(LEVEL) DEFINES='$(RTL_DEFINES)' \
	  > $(UNIT_DIR)/core_reset_$(LEVEL).log 2>&1 || { tail -n 30 $(UNIT_DIR)/core_reset_$(LEVEL).log; exit 1; }
	@echo "$(LEVEL): $$(grep 'unit test: PASS' $(UNIT_DIR)/core_reset_$(LEVEL).log)"

unit-status-counters:
	@mkdir -p $(UNIT_DIR)/status_counters
	@$(MAKE) -s -C tests/unit/status_counters run BUILD=$(UNIT_DIR)/status_counters/$(LEVEL) LANES=$(LANES) \
	  > $(UNIT_DIR)/status_counters_$(LEVEL).log 2>&1 || { tail -n 30 $(UNIT_DIR)/status_counters_$(LEVEL).log; exit 1; }
	@echo "$(LEVEL): $$(grep 'unit test: PASS' $(UNIT_DIR)/status_counters_$(LEVEL).log)"

# The status counter test must fail on a copy of cfg_regs.sv whose LATE_COUNT never sets its lost-count
# flag, at the first count past 65535
UNIT_COUNTERS_BAD = $(UNIT_DIR)/status_counters_bad/$(LEVEL)
UNIT_COUNTERS_BAD_MESSAGE := LATE_COUNT after 65535 + 1: 0x05 reads 0000ffff

unit-status-counters-bad:
	@rm -rf $(UNIT_COUNTERS_BAD) && mkdir -p $(UNIT_COUNTERS_BAD)
	@python3 tests/cases/drop_lost_flag.py rtl/cfg_regs.sv $(UNIT_COUNTERS_BAD)/cfg_regs.sv
	@log=$(UNIT_COUNTERS_BAD)/unit.log; \
	if $(MAKE) -s -C tests/unit/status_counters run BUILD=$(UNIT_COUNTERS_BAD)/build LANES=$(LANES) \
	    REGS=$(UNIT_COUNTERS_BAD)/cfg_regs.sv > $$log 2>&1; then \
	  cat $$log; echo "unit-status-counters-bad: the test passed a LATE_COUNT without its lost-count flag" >&2; exit 1; \
	fi; \
	grep -m 1 '$(UNIT_COUNTERS_BAD_MESSAGE)' $$log \
	  || { tail -n 30 $$log; echo "unit-status-counters-bad: the test failed, but not on '$(UNIT_COUNTERS_BAD_MESSAGE)'" >&2; exit 1; }; \
	grep -m 1 'unit test: FAIL' $$log

floorplan-check: check-floorplan check-floorplan-bad

include scripts/sim_checks.mk
include tests/formal/formal.mk

# Router violations and slack of the routed design, against the pending list
route-check: route
	python3 scripts/check_route.py $(DESIGN_DIR)/5_route.summary.txt --key-suffix '$(LEVEL_SUFFIX)'

# The check must fail on three router violations, and on each layer RC figure beyond its limit
# while the other two figures' keys are listed, so that a listed key covers its own figure alone.
# The signed median is the table's offset and must not be judged.
ROUTE_BAD_DIR = $(DESIGN_DIR)/route_bad
ROUTE_RC_BAD_CASES := rc_cap_error_median_pct:6.5:layer_rc_median rc_cap_error_p95_pct:16.5:layer_rc_p95 \
	rc_wns_error_ns:-0.25:layer_rc_slack
route_rc_held = sed -e 's/^rc_cap_error_median_pct .*/rc_cap_error_median_pct 1.0/' -e 's/^rc_cap_error_p95_pct .*/rc_cap_error_p95_pct 10.0/' \
	-e 's/^rc_wns_error_ns .*/rc_wns_error_ns 0.050/'

route-check-bad: route
	@rm -rf $(ROUTE_BAD_DIR) && mkdir -p $(ROUTE_BAD_DIR)
	@sed 's/^router_violations .*/router_violations 3/' $(DESIGN_DIR)/5_route.summary.txt > $(ROUTE_BAD_DIR)/violations.summary.txt
	@if python3 scripts/check_route.py $(ROUTE_BAD_DIR)/violations.summary.txt --key-suffix '$(LEVEL_SUFFIX)' \
	    > $(ROUTE_BAD_DIR)/violations.log 2>&1; then \
	  echo "the route check passed three router violations" >&2; exit 1; \
	fi
	@grep '^FAIL router_violations 3' $(ROUTE_BAD_DIR)/violations.log
	@keys="layer_rc_median layer_rc_p95 layer_rc_slack"; \
	for case in $(ROUTE_RC_BAD_CASES); do \
	  figure=$${case%%:*}; rest=$${case#*:}; value=$${rest%%:*}; key=$${rest#*:}$(LEVEL_SUFFIX); \
	  $(route_rc_held) $(DESIGN_DIR)/5_route.summary.txt | sed "s/^$$figure .*/$$figure $$value/" \
	    > $(ROUTE_BAD_DIR)/$$figure.summary.txt; \
	  for other in $$keys; do [ $${other}$(LEVEL_SUFFIX) = $$key ] || echo "$${other}$(LEVEL_SUFFIX) another figure's miss"; done \
	    > $(ROUTE_BAD_DIR)/$$figure.pending; \
	  if python3 scripts/check_route.py $(ROUTE_BAD_DIR)/$$figure.summary.txt --key-suffix '$(LEVEL_SUFFIX)' \
	      --pending $(ROUTE_BAD_DIR)/$$figure.pending > $(ROUTE_BAD_DIR)/$$figure.log 2>&1; then \
	    cat $(ROUTE_BAD_DIR)/$$figure.log; echo "the route check passed $$figure at $$value" >&2; exit 1; \
	  fi; \
	  grep "^FAIL $$figure $$value: .*not listed" $(ROUTE_BAD_DIR)/$$figure.log \
	    || { cat $(ROUTE_BAD_DIR)/$$figure.log; echo "the route check failed, but not on $$figure" >&2; exit 1; }; \
	  [ $$(grep -c '^FAIL ' $(ROUTE_BAD_DIR)/$$figure.log) -eq 1 ] \
	    || { cat $(ROUTE_BAD_DIR)/$$figure.log; echo "the route check failed on more than $$figure" >&2; exit 1; }; \
	done
	@$(route_rc_held) -e 's/^rc_cap_bias_median_pct .*/rc_cap_bias_median_pct -7.0/' $(DESIGN_DIR)/5_route.summary.txt \
	  > $(ROUTE_BAD_DIR)/offset.summary.txt
	@python3 scripts/check_route.py $(ROUTE_BAD_DIR)/offset.summary.txt --key-suffix '$(LEVEL_SUFFIX)' --pending /dev/null \
	  > $(ROUTE_BAD_DIR)/offset.log 2>&1 || { cat $(ROUTE_BAD_DIR)/offset.log; echo "the route check judged the signed median" >&2; exit 1; }
	@grep '^offset rc_cap_bias_median_pct -7: ' $(ROUTE_BAD_DIR)/offset.log

# Spare cells and the metal revision's tie pairs on the signed-off layout, against the level's plan
CHECK_SPARES = python3 scripts/check_spares.py --netlist $(DESIGN_DIR)/6_eco.v --settings flow/spares.tcl \
	--pitch '$(SPARE_PITCH)' --kit $(KIT_DIR)/kit.tcl --core '$(CORE_AREA)'

check-spares: eco
	$(CHECK_SPARES) --plan $(DESIGN_DIR)/3_spares.tsv $(DESIGN_DIR)/6_eco.def

# The check must fail a layout with one spare removed, one with a spare moved by a site, and one
# with a whole cluster gone from the layout and from the plan, each on its own item
check-spares-bad: eco
	@python3 tests/cases/remove_spare.py $(DESIGN_DIR)/6_eco.def $(DESIGN_DIR)/bad_spares.def
	@! $(CHECK_SPARES) --plan $(DESIGN_DIR)/3_spares.tsv $(DESIGN_DIR)/bad_spares.def > $(LAYOUT_LOGS)/bad_remove_spare.log 2>&1 \
	  || { echo "check-spares passed a removed spare" >&2; exit 1; }
	@grep '^FAIL spares present: .* removed: spare_' $(LAYOUT_LOGS)/bad_remove_spare.log
	@python3 tests/cases/move_spare.py $(DESIGN_DIR)/6_eco.def $(DESIGN_DIR)/bad_spares.def
	@! $(CHECK_SPARES) --plan $(DESIGN_DIR)/3_spares.tsv $(DESIGN_DIR)/bad_spares.def > $(LAYOUT_LOGS)/bad_move_spare.log 2>&1 \
	  || { echo "check-spares passed a moved spare" >&2; exit 1; }
	@grep '^FAIL spares in place: .* moved: spare_' $(LAYOUT_LOGS)/bad_move_spare.log
	@python3 tests/cases/drop_cluster.py $(DESIGN_DIR)/6_eco.def $(DESIGN_DIR)/3_spares.tsv \
	  $(DESIGN_DIR)/bad_spares.def $(DESIGN_DIR)/bad_spares.tsv
	@! $(CHECK_SPARES) --plan $(DESIGN_DIR)/bad_spares.tsv $(DESIGN_DIR)/bad_spares.def > $(LAYOUT_LOGS)/bad_drop_cluster.log 2>&1 \
	  || { echo "check-spares passed a hole in the grid" >&2; exit 1; }
	@grep '^FAIL grid complete: .* holes at column' $(LAYOUT_LOGS)/bad_drop_cluster.log
	@rm -f $(DESIGN_DIR)/bad_spares.def $(DESIGN_DIR)/bad_spares.tsv

include scripts/equiv.mk
include flow/views.mk

# The level's netlists, layout, fill and GDS against the hashes of its release, the base's rows
# (release-compare) and the fill's (fill-release-compare, flow/fill.mk)
RELEASE_BASE_FILES := synth.v 6_eco.def 6_eco.v 6_eco.gds
RELEASE_FILL_FILES := filled/filled.def filled/fill_shapes.tsv filled/filled.gds

release-compare: eco-gds
	scripts/release_compare.sh $(DESIGN_DIR) $(RELEASE_HASHES) $(RELEASE_BASE_FILES)

# The hashes of the release from this build, once: the release's final run writes them, and every
# later build is compared with them
RELEASE_REVISION = $$(sed -n "s/.*METAL_REVISION = 8'h\([0-9A-Fa-f]*\);.*/\1/p" rtl/cfg_regs.sv)
release_hashes_run = revision=$(RELEASE_REVISION); [ -n "$$revision" ] || { echo "FAIL release hashes: no METAL_REVISION in rtl/cfg_regs.sv"; exit 1; }; \
	scripts/release_hashes.sh $(DESIGN_DIR) $(1) "Release $(RELEASE) of $(LEVEL) at revision 0x$$revision, the layout after the ECO stage and its fill" \
	  $(RELEASE_BASE_FILES) $(RELEASE_FILL_FILES)

release-hashes: eco-gds fill
	@$(call release_hashes_run,$(RELEASE_HASHES))

# On hashes written from this build into a folder of its own, the comparison must pass the build
# and fail on a netlist copy with one cell renamed and on a GDS copy with one byte changed, on a
# hashes file without a row that it names and on a missing one, and the writer must refuse to
# write over a hashes file
RELEASE_BAD_DIR = $(DESIGN_DIR)/release_bad
RELEASE_BAD_HASHES = $(RELEASE_BAD_DIR)/hashes.sha256

release-compare-bad: eco-gds fill
	@rm -rf $(RELEASE_BAD_DIR) && mkdir -p $(RELEASE_BAD_DIR)/copy/filled
	@( $(call release_hashes_run,$(RELEASE_BAD_HASHES)) ) > $(RELEASE_BAD_DIR)/write.log 2>&1 \
	  || { cat $(RELEASE_BAD_DIR)/write.log; exit 1; }
	@scripts/release_compare.sh $(DESIGN_DIR) $(RELEASE_BAD_HASHES) > $(RELEASE_BAD_DIR)/same.log 2>&1 \
	  || { cat $(RELEASE_BAD_DIR)/same.log; echo "the release comparison failed the build that its hashes were written from" >&2; exit 1; }
	@for name in $(filter-out synth.v 6_eco.gds,$(RELEASE_BASE_FILES)) $(RELEASE_FILL_FILES); do \
	  ln -s $$(realpath $(DESIGN_DIR)/$$name) $(RELEASE_BAD_DIR)/copy/$$name; done
	@sed '0,/^  sg13g2_/s/^  sg13g2_\(\w*\) /  sg13g2_\1 renamed_/' $(DESIGN_DIR)/synth.v > $(RELEASE_BAD_DIR)/copy/synth.v
	@cp $(DESIGN_DIR)/6_eco.gds $(RELEASE_BAD_DIR)/copy/6_eco.gds
	@python3 -c "import sys; f = open(sys.argv[1], 'r+b'); f.seek(-40, 2); b = f.read(1); f.seek(-40, 2); f.write(bytes([b[0] ^ 1]))" \
	  $(RELEASE_BAD_DIR)/copy/6_eco.gds
	@if scripts/release_compare.sh $(RELEASE_BAD_DIR)/copy $(RELEASE_BAD_HASHES) > $(RELEASE_BAD_DIR)/changed.log 2>&1; then \
	  echo "the release comparison passed a changed netlist and GDS" >&2; exit 1; \
	fi
	@grep -E '^DIFFERS (synth.v|6_eco.gds) ' $(RELEASE_BAD_DIR)/changed.log
	@[ $$(grep -c -E '^DIFFERS ' $(RELEASE_BAD_DIR)/changed.log) -eq 2 ] \
	  || { cat $(RELEASE_BAD_DIR)/changed.log; echo "the release comparison did not name exactly the two changed files" >&2; exit 1; }
	@grep -v ' 6_eco\.v$$' $(RELEASE_BAD_HASHES) > $(RELEASE_BAD_DIR)/no_row.sha256
	@if scripts/release_compare.sh $(DESIGN_DIR) $(RELEASE_BAD_DIR)/no_row.sha256 $(RELEASE_BASE_FILES) > $(RELEASE_BAD_DIR)/no_row.log 2>&1; then \
	  echo "the release comparison passed a hashes file without the row of 6_eco.v" >&2; exit 1; \
	fi
	@grep '^FAIL 6_eco.v: no row in ' $(RELEASE_BAD_DIR)/no_row.log
	@if scripts/release_compare.sh $(DESIGN_DIR) $(RELEASE_BAD_DIR)/missing.sha256 > $(RELEASE_BAD_DIR)/missing.log 2>&1; then \
	  echo "the release comparison passed without a hashes file" >&2; exit 1; \
	fi
	@grep '^FAIL release compare: .* is missing' $(RELEASE_BAD_DIR)/missing.log
	@if ( $(call release_hashes_run,$(RELEASE_BAD_HASHES)) ) > $(RELEASE_BAD_DIR)/again.log 2>&1; then \
	  echo "the release hashes were written over an existing file" >&2; exit 1; \
	fi
	@grep '^FAIL release hashes: .* exists' $(RELEASE_BAD_DIR)/again.log
	@rm -rf $(RELEASE_BAD_DIR)

# The whole sign-off of release 2.0 from a clean checkout, of every level or of those in
# SIGNOFF_LEVELS: the layout, the base's own checks, the fill and its checks, the sign-off command
# on the filled layout and its hand-off views
.PHONY: signoff
SIGNOFF_LEVELS ?= jerez_chn jerez_chn_l6
signoff:
	scripts/signoff_all.sh $(SIGNOFF_LEVELS)

# A value of the selected level, for the scripts that run each level
print-%:
	@echo '$($*)'

include scripts/measure.mk

# The small picture of the final layout for the README, in 16 colours
final-picture: eco
	QT_QPA_PLATFORM=offscreen KIT_SETUP=$(KIT_DIR)/kit.tcl PICTURE_DEF=$(DESIGN_DIR)/6_eco.def \
	  PICTURE=$(DESIGN_DIR)/6_eco.png $(LAYOUT_VIEWER) flow/picture.tcl > $(LAYOUT_LOGS)/6_picture.log 2>&1
	magick $(DESIGN_DIR)/6_eco.png -resize 700x -colors 16 +dither doc/layout$(LEVEL_SUFFIX).png

# The level's testbench cases in Verilator
.PHONY: bench bench-bad
bench:
	LEVEL=$(LEVEL) tb/run_bench.sh

# The testbench must fail every run that reads ID when it expects one revision more than the
# RTL gives, from a copy of its revision header found ahead of tb/
BENCH_BAD_DIR = $(BUILD)/bench_bad/$(LEVEL)
BENCH_BAD_RUNS := handshake:reads.ID registers:reads.ID scanmode:response.05004a43

bench-bad:
	@rm -rf $(BENCH_BAD_DIR) && mkdir -p $(BENCH_BAD_DIR)/include
	@python3 -c "import re, sys; text = open('tb/metal_revision.svh').read(); \
	  match = re.search(r\"define METAL_REVISION 8'h([0-9A-Fa-f]{2})\", text) or sys.exit('tb/metal_revision.svh sets no METAL_REVISION'); \
	  value = (int(match.group(1), 16) + 1) % 256; \
	  open(sys.argv[1], 'w').write(text[:match.start(1)] + '%02x' % value + text[match.end(1):]); \
	  print('bench-bad: the testbench expects revision %02x' % value)" $(BENCH_BAD_DIR)/include/metal_revision.svh
	@if BENCH_INCLUDE=$(BENCH_BAD_DIR)/include BENCH_BUILD=$(abspath $(BENCH_BAD_DIR)) LEVEL=$(LEVEL) \
	    tb/run_bench.sh $(foreach run,$(BENCH_BAD_RUNS),$(firstword $(subst :, ,$(run)))) > $(BENCH_BAD_DIR)/runs.log 2>&1; then \
	  cat $(BENCH_BAD_DIR)/runs.log; echo "bench-bad: the testbench passed another revision than the RTL's" >&2; exit 1; \
	fi
	@for run in $(BENCH_BAD_RUNS); do \
	  name=$${run%%:*}; expected=$${run#*:}; \
	  grep -q "^$$name .* FAIL " $(BENCH_BAD_DIR)/runs.log && grep -m 1 "$$expected" $(BENCH_BAD_DIR)/$$name.log \
	    || { cat $(BENCH_BAD_DIR)/runs.log; echo "bench-bad: $$name did not fail on the ID read" >&2; exit 1; }; \
	done

# The runs of tests/cases/repairs_bad.tsv must each fail on a copy of rtl/ with the RTL repairs that
# they test reverted by tests/cases/repairs_reverted.patch, and with the message that the table gives
# for the run and level. A run that passes that copy, or fails on another message, fails the target.
.PHONY: bench-repairs-bad
REPAIRS_BAD_DIR = $(BUILD)/bench_repairs_bad/$(LEVEL)
REPAIRS_PATCH ?= tests/cases/repairs_reverted.patch
REPAIRS_TABLE ?= tests/cases/repairs_bad.tsv

bench-repairs-bad:
	@[ -f $(REPAIRS_PATCH) ] || { echo "bench-repairs-bad: $(REPAIRS_PATCH) is missing" >&2; exit 1; }
	@rm -rf $(REPAIRS_BAD_DIR) && mkdir -p $(REPAIRS_BAD_DIR)/copy && cp -r rtl $(REPAIRS_BAD_DIR)/copy/
	@patch -p1 -d $(REPAIRS_BAD_DIR)/copy < $(REPAIRS_PATCH) > $(REPAIRS_BAD_DIR)/patch.log 2>&1 \
	  || { cat $(REPAIRS_BAD_DIR)/patch.log; echo "bench-repairs-bad: $(REPAIRS_PATCH) does not apply to rtl/" >&2; exit 1; }
	@copy=$(abspath $(REPAIRS_BAD_DIR))/copy; \
	sed -e "s#^+incdir+rtl\$$#+incdir+$$copy/rtl#" -e "s#^rtl/#$$copy/rtl/#" $$copy/rtl/files.f > $(REPAIRS_BAD_DIR)/files.f
	@runs=$$(awk -F '\t' '!/^#/ && $$2 == "$(LEVEL)" { print $$1 }' $(REPAIRS_TABLE)); \
	[ -n "$$runs" ] || { echo "bench-repairs-bad: $(REPAIRS_TABLE) has no run of $(LEVEL)" >&2; exit 1; }; \
	BENCH_RTL=$(abspath $(REPAIRS_BAD_DIR))/files.f BENCH_BUILD=$(abspath $(REPAIRS_BAD_DIR))/bench LEVEL=$(LEVEL) \
	  tb/run_bench.sh $$runs > $(REPAIRS_BAD_DIR)/runs.log 2>&1 || true; \
	cat $(REPAIRS_BAD_DIR)/runs.log; status=0; \
	if grep -q '^build failed' $(REPAIRS_BAD_DIR)/runs.log; then \
	  echo "bench-repairs-bad: the testbench does not build on the patched copy" >&2; exit 1; \
	fi; \
	while IFS='	' read -r name level expected; do \
	  case "$$name" in '#'*|'') continue;; esac; \
	  [ "$$level" = "$(LEVEL)" ] || continue; \
	  if ! grep -q "^$$name .* FAIL " $(REPAIRS_BAD_DIR)/runs.log; then \
	    echo "bench-repairs-bad: $$name did not fail with the repairs reverted" >&2; status=1; \
	  elif ! grep -F -q -- "$$expected" $(REPAIRS_BAD_DIR)/bench/$$name.log; then \
	    echo "bench-repairs-bad: $$name failed, but not on '$$expected'" >&2; status=1; \
	  else \
	    echo "$$name fails as expected: $$expected"; \
	  fi; \
	done < $(REPAIRS_TABLE); \
	exit $$status

# The metal revision ties in the synthesized netlist, or in another flat netlist of the level
.PHONY: revision-check revision-check-bad
REVISION_NETLIST ?= $(DESIGN_DIR)/synth.v
REVISION_BAD_DIR = $(DESIGN_DIR)/revision_bad

revision-check: synth
	python3 scripts/check_revision.py $(REVISION_NETLIST)

# The check must fail on copies of the netlist with the unloaded tie of bit 3 removed, with the
# loaded one's constant folded into its readers, and with the two swapped
REVISION_BAD_CASES := drop:is.missing fold:has.no.load swap:should.be.unloaded

revision-check-bad: synth
	@rm -rf $(REVISION_BAD_DIR) && mkdir -p $(REVISION_BAD_DIR)
	@for case in $(REVISION_BAD_CASES); do \
	  mode=$${case%%:*}; expected=$${case#*:}; \
	  python3 tests/cases/break_revision.py $(REVISION_NETLIST) $(REVISION_BAD_DIR)/$$mode.v $$mode 3; \
	  if python3 scripts/check_revision.py $(REVISION_BAD_DIR)/$$mode.v > $(REVISION_BAD_DIR)/$$mode.log 2>&1; then \
	    echo "revision-check passed the bad case $$mode" >&2; exit 1; \
	  fi; \
	  grep "^FAIL bit 3: .*$$expected" $(REVISION_BAD_DIR)/$$mode.log \
	    || { cat $(REVISION_BAD_DIR)/$$mode.log; echo "revision-check failed $$mode, but not on bit 3" >&2; exit 1; }; \
	  rm -f $(REVISION_BAD_DIR)/$$mode.v; \
	done

include scripts/crossings.mk
include scripts/mutants.mk
