# Landing checks and unit tests
.PHONY: ci tools-check vectors-check unit unit-front unit-correlator unit-ring unit-top floorplan-check \
	release-compare release-compare-bad check-spares check-spares-bad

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

unit: unit-front unit-correlator unit-ring unit-top

unit-front:
	python3 tests/unit/front_end/run.py --seed 1

unit-correlator:
	BUILD_DIR=$(abspath $(BUILD))/unit/correlator sh tests/unit/correlator/run.sh

unit-ring:
	$(MAKE) -C tests/unit/ring run BUILD=$(abspath $(BUILD))/unit/ring

unit-top:
	$(MAKE) -C tests/unit/top_smoke run BUILD=$(abspath $(BUILD))/unit/top_smoke

floorplan-check: check-floorplan check-floorplan-bad

include scripts/sim_checks.mk
include tests/formal/formal.mk

# Router violations and slack of the routed design, against the pending list
route-check: route
	python3 scripts/check_route.py $(DESIGN_DIR)/5_route.summary.txt --key-suffix '$(LEVEL_SUFFIX)'

route-check-bad: route
	@sed 's/^router_violations .*/router_violations 3/' $(DESIGN_DIR)/5_route.summary.txt > $(DESIGN_DIR)/bad_route.summary.txt
	@if python3 scripts/check_route.py $(DESIGN_DIR)/bad_route.summary.txt --key-suffix '$(LEVEL_SUFFIX)' > $(LAYOUT_LOGS)/bad_route.log 2>&1; then \
	  echo "the route check passed three router violations" >&2; exit 1; \
	fi
	@grep '^FAIL router_violations 3' $(LAYOUT_LOGS)/bad_route.log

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

# The level's netlist and layout against the hashes of its release

release-compare: eco-gds
	scripts/release_compare.sh $(DESIGN_DIR) $(RELEASE_HASHES)

# The comparison must fail on a netlist copy with one cell renamed and on a GDS copy with one byte changed
release-compare-bad: eco-gds
	@rm -rf $(DESIGN_DIR)/release_bad && mkdir -p $(DESIGN_DIR)/release_bad
	@for name in synth.v 6_eco.def 6_eco.v; do ln -s $$(realpath $(DESIGN_DIR)/$$name) $(DESIGN_DIR)/release_bad/$$name; done
	@rm $(DESIGN_DIR)/release_bad/synth.v
	@sed '0,/^  sg13g2_/s/^  sg13g2_\(\w*\) /  sg13g2_\1 renamed_/' $(DESIGN_DIR)/synth.v > $(DESIGN_DIR)/release_bad/synth.v
	@cp $(DESIGN_DIR)/6_eco.gds $(DESIGN_DIR)/release_bad/6_eco.gds
	@python3 -c "import sys; f = open(sys.argv[1], 'r+b'); f.seek(-40, 2); b = f.read(1); f.seek(-40, 2); f.write(bytes([b[0] ^ 1]))" \
	  $(DESIGN_DIR)/release_bad/6_eco.gds
	@if scripts/release_compare.sh $(DESIGN_DIR)/release_bad $(RELEASE_HASHES) > $(DESIGN_DIR)/release_bad.log 2>&1; then \
	  echo "the release comparison passed a changed netlist and GDS" >&2; exit 1; \
	fi
	@grep -E '^DIFFERS (synth.v|6_eco.gds) ' $(DESIGN_DIR)/release_bad.log
	@[ $$(grep -c -E '^DIFFERS (synth.v|6_eco.gds) ' $(DESIGN_DIR)/release_bad.log) -eq 2 ]
	@rm -rf $(DESIGN_DIR)/release_bad

# Whole sign-off from a clean checkout, of every level or of those in SIGNOFF_LEVELS: release 1.4,
# which is the fill of revision 0x02 on the rebuilt 1.2 base, release 1.3 (signoff-change), or the
# base's own sign-off of release 1.2
.PHONY: signoff signoff-change signoff-base
SIGNOFF_LEVELS ?= jerez_chn jerez_chn_l6
signoff:
	scripts/signoff_all.sh $(SIGNOFF_LEVELS)

signoff-change:
	SIGNOFF_PROCEDURE=signoff_change scripts/signoff_all.sh $(SIGNOFF_LEVELS)

signoff-base:
	SIGNOFF_PROCEDURE=signoff_base scripts/signoff_all.sh $(SIGNOFF_LEVELS)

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
