# Mutants of the status counters, GAP_COUNT's gate, the ID revision and the core's first active edge
.PHONY: counter-mutants counter-mutants-bad

COUNTER_MUTANTS := tests/cases/mutants/counters
COUNTER_MUTANTS_DIR = $(DESIGN_DIR)/counter_mutants
COUNTER_MUTANTS_BAD_DIR = $(DESIGN_DIR)/counter_mutants_bad

# Fresh copy of the RTL, testbench, model, unit tests and the level's vectors. The runner builds
# each mutant from a file list that names the copy's own sources, so the copy's list is rewritten.
counter_mutants_copy = rm -rf $(1); mkdir -p $(1)/tests/cases; \
	cp -r rtl tb model $(1)/; cp -r tests/unit $(1)/tests/; cp -r $(VECTORS) $(1)/tests/cases/; \
	find $(1) -name __pycache__ -prune -exec rm -rf {} +; \
	python3 eco/copy_design.py $(DESIGN_FILE) $(1) > $(1).log 2>&1 || { cat $(1).log; exit 1; }

# A passing run keeps only its logs, since each mutant's copy and build take about 150 MB
counter_mutants_clean = find $(1) -mindepth 1 -type d \( -name src -o -name unit -o -name verilator \) -prune -exec rm -rf {} +

counter_mutants_run = python3 eco/run_mutants.py $(1) $(2) $(3) --level $(LEVEL) --lanes $(LANES) \
	--defines '$(RTL_DEFINES)'

# Every test that the table names must pass on the tree, since a broken test would kill every
# mutant. Then every mutant must apply without fuzz and be killed by its test with its expected
# message.
counter-mutants:
	@rm -rf $(COUNTER_MUTANTS_DIR) && mkdir -p $(COUNTER_MUTANTS_DIR)/tree
	@tree=$(abspath $(COUNTER_MUTANTS_DIR))/tree; \
	for test in $$(grep -v '^#' $(COUNTER_MUTANTS)/kills.tsv | cut -f 2 | sort -u | tr ' ' ':'); do \
	  kind=$${test%%:*}; name=$${test#*:}; log=$$tree/$${kind}_$$name.log; \
	  case $$kind in \
	    unit) mkdir -p $$tree/unit && $(MAKE) -s -C tests/unit/$$name run BUILD=$$tree/unit/$$name LANES=$(LANES) DEFINES='$(RTL_DEFINES)' > $$log 2>&1 ;; \
	    bench) BENCH_BUILD=$$tree/bench LEVEL=$(LEVEL) tb/run_bench.sh $$name > $$log 2>&1 ;; \
	    *) echo "no test of kind $$kind" > $$log; false ;; \
	  esac || { tail -n 20 $$log; echo "counter-mutants: $$kind $$name fails on the tree" >&2; exit 1; }; \
	  echo "tree passes $$kind $$name"; \
	done
	@$(call counter_mutants_copy,$(COUNTER_MUTANTS_DIR)/src)
	@$(call counter_mutants_run,$(COUNTER_MUTANTS_DIR)/src,$(COUNTER_MUTANTS),$(COUNTER_MUTANTS_DIR)/work) 2>&1 \
	  | tee $(COUNTER_MUTANTS_DIR)/mutants.log
	@$(call counter_mutants_clean,$(COUNTER_MUTANTS_DIR))

# The run must fail on a table with a mutant that its test lets live, one that its test kills with
# another message, and a patch with one context line changed. The status counter unit test drives
# gap_inc at the ports of cfg_regs, so the gap rule's mutant in jerez_chn.sv lives through it.
counter-mutants-bad:
	@rm -rf $(COUNTER_MUTANTS_BAD_DIR) && mkdir -p $(COUNTER_MUTANTS_BAD_DIR)/table
	@$(call counter_mutants_copy,$(COUNTER_MUTANTS_BAD_DIR)/src)
	@table=$(COUNTER_MUTANTS_BAD_DIR)/table; \
	cp $(COUNTER_MUTANTS)/gap_without_root_gate.patch $$table/survivor.patch; \
	cp $(COUNTER_MUTANTS)/old_revision.patch $$table/wrong_message.patch; \
	sed '0,/^ /s/^ /  /' $(COUNTER_MUTANTS)/gap_set_early.patch > $$table/not_applied.patch; \
	printf '%s\t%s\t%s\n' survivor 'unit status_counters' 'unit test: FAIL' wrong_message 'unit status_counters' 'no such message' \
	  not_applied 'bench counters' 'BENCH FAIL' > $$table/kills.tsv
	@log=$(COUNTER_MUTANTS_BAD_DIR)/mutants.log; \
	if $(call counter_mutants_run,$(COUNTER_MUTANTS_BAD_DIR)/src,$(COUNTER_MUTANTS_BAD_DIR)/table,$(COUNTER_MUTANTS_BAD_DIR)/work) \
	    > $$log 2>&1; then \
	  cat $$log; echo "counter-mutants-bad: the mutant run passed its bad table" >&2; exit 1; \
	fi; \
	for expected in '^SURVIVED +survivor:' '^WRONG FAIL +wrong_message:' '^NOT APPLIED +not_applied:' \
	    '^mutants: FAIL, 0 of 3 killed'; do \
	  grep -E "$$expected" $$log || { cat $$log; echo "counter-mutants-bad: no line '$$expected'" >&2; exit 1; }; \
	done
	@$(call counter_mutants_clean,$(COUNTER_MUTANTS_BAD_DIR))
