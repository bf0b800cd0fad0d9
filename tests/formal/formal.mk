# Proofs of the mutants that the bench leaves alive, included by scripts/checks.mk
.PHONY: formal formal-bad

# Each level reads the units with its own LANES and defines, from levels/LEVEL.mk
FORMAL_BUILD = $(abspath $(BUILD))/formal/$(LEVEL)
FORMAL_LEVEL = --lanes $(LANES) $(foreach name,$(RTL_DEFINES),--define $(name))

# sby file, its task and the mutant, one proof each. Every job runs abc pdr with aigsmt z3,
# because the installed Yices can pass a false property on a wide sum.
FORMAL_PROOFS := align:read_unreset:align_read_unreset \
	align:freeze_inverted:align_freeze_inverted \
	table:write_through:table_write_through \
	lane:write_through:replica_write_through \
	lane:idle_read:replica_idle_read \
	regs:busy_inverted:access_busy_inverted

# The same proofs against mutants that the bench catches at eight lanes, each of which must fail
FORMAL_BAD := align:push_stuck:align_push_stuck \
	align:selected_inverted:align_selected_inverted \
	table:grant_inverted:table_grant_inverted \
	lane:frame_unread:replica_frame_unread \
	regs:refused_kept:refused_data_kept

# The engine shares its time between a proof's outputs by the clock, so two runs of one proof
# take different paths: side by side on an idle machine the eight-lane alignment proof took 128 and
# 131 s, and beside both CI chains one run passed 2,250 s without an answer. A run that times out
# (the time-out of the sby file) is therefore run again, up to FORMAL_ATTEMPTS runs; only PASS
# passes, and a proof whose every run times out fails.
FORMAL_ATTEMPTS ?= 3

# $(call formal_run,SBY,TASK,MUTANT): the proof's verdict line, and its exit status
define formal_run
dir=$(FORMAL_BUILD)/$(3); rm -rf $$dir; \
python3 tests/formal/mutate.py $(3) $(FORMAL_LEVEL) -o $$dir/in || exit 1; \
start=$$(date +%s); attempt=0; \
while :; do \
  attempt=$$((attempt + 1)); \
  ( cd tests/formal && FORMAL_DIR=$$dir/in sby -f -d $$dir/run $(1).sby $(2) > $$dir/sby.log 2>&1 ); status=$$?; \
  verdict=$$(grep -o 'DONE ([A-Z]*' $$dir/sby.log | tail -n 1 | cut -c7-); \
  { [ "$$verdict" = TIMEOUT ] && [ $$attempt -lt $(FORMAL_ATTEMPTS) ]; } || break; \
  mv $$dir/sby.log $$dir/sby_timeout_$$attempt.log; \
done; \
echo "formal $(3) at $(LANES) lanes: $${verdict:-no verdict} after $$(( $$(date +%s) - start )) s, run $$attempt of at most $(FORMAL_ATTEMPTS)"; \
grep -m 1 'failed assertion' $$dir/sby.log || true; \
[ $$status -eq 0 ] && [ "$$verdict" = PASS ]
endef

formal:
	@failed=0; for proof in $(FORMAL_PROOFS); do \
	  IFS=: read -r sby task mutant <<< "$$proof"; \
	  ( $(call formal_run,$$sby,$$task,$$mutant) ) || failed=1; \
	done; exit $$failed

formal-bad:
	@failed=0; for proof in $(FORMAL_BAD); do \
	  IFS=: read -r sby task mutant <<< "$$proof"; \
	  if ( $(call formal_run,$$sby,$$task,$$mutant) ); then \
	    echo "formal-bad: $$sby.sby passed $$mutant, which the bench catches" >&2; failed=1; \
	  elif ! grep -q 'DONE (FAIL' $(FORMAL_BUILD)/$$mutant/sby.log; then \
	    echo "formal-bad: $$sby.sby did not fail on an assertion for $$mutant" >&2; failed=1; \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "formal-bad: every proof failed on its caught mutant"; fi; exit $$failed
