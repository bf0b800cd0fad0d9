# Implementation settings that every configuration of both levels shares

# The whole run reads every layout view of a flat level of this size slowly
patience = 3

# The flow reads the kit's own technology LEF, whose via rules (viaTop1Array, viaTop2Array)
# and TopMetal2 spacing table the layout uses
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Scan data in func: with scan_en held at 0 no flop loads scan_in, and scan_out shows the last
# flop of its chain. The specification gives them no budget in func, so the SDC gives them
# nearly the whole period (1 ns outside each way), and this entry states that budget for
# the timing checks.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[mode]]
name = "func"
sdc = ["constraints/jerez_chn_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jerez_chn_shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through two flops in each domain that uses them"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed and rst_n drives both domains, so scan controls every reset pin; ring_rst_n is then unused"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cmd_req_toggle", "u_regs.cmd_ack_toggle"]
reason = "request and acknowledge toggles of the ring handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cmd_*", "u_regs.rsp_*"]
reason = "command and response words, held stable while the handshake is open; a reset of one domain alone does not clear them"

[[crossing]]
scheme = "other"
from = ["u_core_reset.stage2", "u_ring_reset.stage2"]
to = ["u_ring.cmd_*", "u_regs.rsp_*"]
modes = ["func"]
reason = "the command and response words clear only while both domains are in reset, through the OR of the two synchronized resets; the first domain to leave reset releases them while the other is still in reset and its copy of the word holds, so the release cannot change a word against the other clock"

# Power and IR drop at full load: the workload's streaming part, from its first det_ transfer
# to its last, leaving out the ring set-up before it
[power]
mode = "func"
workload = "test=workload"
from_ns = "stream_from_ns"
to_ns = "stream_to_ns"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
