include = "signoff/jerez_chn.limits.toml"
design = "design.json"
# The whole run reads every layout view of a flat level of this size slowly
patience = 3

[files]
synth = "build/jerez_chn/synth.v"
def = "build/jerez_chn/final.def"
gds = "build/jerez_chn/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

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
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed, so scan controls every reset pin"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cmd_req_toggle", "u_regs.cmd_ack_toggle"]
reason = "request and acknowledge toggles of the ring handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cmd_*", "u_regs.rsp_*"]
reason = "command and response words, held stable while the handshake is open"

[power]
mode = "func"
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
