# Four-state simulator runs of the scan shift and reset checks, included by scripts/sim_checks.mk.
# The check scripts fill in the testbench top and the file list.

# The kit's cell models run without their specify blocks, whose delays and limits are all zero
SIM_CHECK = $(SIM) -nospecify --threads $(THREADS) --seed 1 $(foreach define,$(RTL_DEFINES),-D $(define)) --top {top} -f {files}
