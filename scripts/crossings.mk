# Resets of one clock domain at the other domain's handshake, in the synthesized netlist or in
# another flat netlist of the level
.PHONY: reset-crossings reset-crossings-bad
CROSSINGS_NETLIST ?= $(DESIGN_DIR)/synth.v
CROSSINGS_BAD_DIR = $(DESIGN_DIR)/crossings_bad
CHECK_CROSSINGS = python3 scripts/check_reset_crossings.py --kit $(KIT_DIR)/kit.tcl

reset-crossings: synth
	$(CHECK_CROSSINGS) $(CROSSINGS_NETLIST)

# $(call crossings_bad_case,CASE,MODE,FLOP,EXPECTED): the check must fail the copy that the mutator
# makes in MODE on FLOP, with a line that matches EXPECTED
define crossings_bad_case
	@python3 tests/cases/break_reset_crossing.py $(CROSSINGS_NETLIST) $(CROSSINGS_BAD_DIR)/$(1).v $(2) '$(3)'
	@if $(CHECK_CROSSINGS) $(CROSSINGS_BAD_DIR)/$(1).v > $(CROSSINGS_BAD_DIR)/$(1).log 2>&1; then \
	  echo "reset-crossings passed the bad case $(1)" >&2; exit 1; \
	fi
	@grep -m 1 -E '$(4)' $(CROSSINGS_BAD_DIR)/$(1).log \
	  || { tail -n 5 $(CROSSINGS_BAD_DIR)/$(1).log; echo "reset-crossings failed $(1), but not on $(3)" >&2; exit 1; }
	@rm -f $(CROSSINGS_BAD_DIR)/$(1).v
endef

# Bad cases: a command word bit's data through the core-in-reset net, a command and a response bit
# reset by the ring domain's reset, the command op under another name, a cell of no Liberty file
# and a data input left open
reset-crossings-bad: synth
	@rm -rf $(CROSSINGS_BAD_DIR) && mkdir -p $(CROSSINGS_BAD_DIR)
	$(call crossings_bad_case,data,data,u_ring.cmd_addr[0],^FAIL crossing: u_core_reset_ring reaches u_ring\.cmd_addr\[0\]\S* D \(data\))
	$(call crossings_bad_case,command_reset,reset,u_ring.cmd_addr[0],^FAIL word reset: u_ring\.cmd_addr\[0\]\S* \S+ is active with rst_n 1)
	$(call crossings_bad_case,response_reset,reset,u_regs.rsp_status[0],^FAIL word reset: u_regs\.rsp_status\[0\]\S* \S+ is active with rst_n 1)
	$(call crossings_bad_case,rename,rename,u_ring.cmd_op,^FAIL word: 0 flops of u_ring\.cmd_op in)
	$(call crossings_bad_case,cell,cell,u_ring.cmd_addr[0],^FAIL netlist: \S+_unknown is in no Liberty file)
	$(call crossings_bad_case,open,open,u_ring.cmd_addr[0],^FAIL netlist: u_ring\.cmd_addr\[0\]\S*: input D of \S+ is not connected)
