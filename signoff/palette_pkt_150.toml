include = ["signoff/palette_pkt_150.limits.toml", "signoff/palette_pkt.power.toml"]
design = "grade150/design.json"
patience = 4

[vars]
grade = "build/palette_pkt_150"
production = "build/palette_pkt_eco2"

[files]
synth = "$grade/1_synth.v"
odb = "$grade/9_final.odb"
gds = "$grade/9_final.gds"

# a drop-in for the production revision: the chip sees the same ports, pins and outline
[frozen]
start = "$production/9_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/palette_pkt_150_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/palette_pkt_150_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the scan ports and ties scan_out low"

# register handshake between clk_ring and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.reg_ack_reg", "u_ring.reg_req_reg"]
reason = "request and acknowledge toggles, each through a two-stage synchronizer of the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring.reg_write_reg", "u_ring.reg_wdata[*]_reg", "u_ring.reg_addr[*]_reg"]
to = ["u_regs.access_write_reg", "u_regs.access_wdata[*]_reg", "u_regs.access_addr[*]_reg"]
reason = "held stable from the request toggle until the acknowledge returns; captured when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.reg_error_reg", "u_regs.reg_rdata[*]_reg"]
to = ["u_ring.resp_shift[*]_reg"]
reason = "held stable from the acknowledge toggle until the next request; captured when the synchronized acknowledge toggle changes"

# resets: each released through two stages of its own clock, and the other domain's reset taken
# as a level through two stages of the surviving domain
[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset_core.stage1_reg", "u_core_reset_ring.stage1_reg", "u_core_reset_ring.stage2_reg", "u_ring_reset.u_sync.stage1_reg", "u_ring_reset.u_sync.stage2_reg"]
modes = ["func"]
reason = "ring reset: asserted asynchronously, released through u_ring_reset, and seen by the core end of the handshake through u_ring_reset_core"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_ring.stage1_reg", "u_core_reset.u_sync.stage1_reg", "u_core_reset.u_sync.stage2_reg", "u_ring_reset_core.stage1_reg", "u_ring_reset_core.stage2_reg"]
modes = ["func"]
reason = "core reset: asserted asynchronously, released through u_core_reset, and seen by the ring end of the handshake through u_core_reset_ring"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "in test_mode the raw reset ports drive every flip-flop's reset directly, without the synchronizers, so that scan controls them; both are held inactive while shifting"

# ingress tkeep bit 0
[[allow]]
what = "unread_input"
names = ["eth_up_tkeep[0]", "ctl_up_tkeep[0]"]
reason = "the valid bytes of a beat start at byte 0 and a tlast beat with tkeep zero counts as one byte (interface document, Upstream ingress), so byte 0 is always taken and its keep bit is not read"

# mutants of the new acknowledge-only condition, which the bench must catch
[[fault]]
name = "ack_slot_old_rule"
patch = "tests/cases/faults/grade150_ack_slot_old_rule.patch"
fails = "bench"

[[fault]]
name = "ack_slot_no_eth_term"
patch = "tests/cases/faults/grade150_ack_slot_no_eth_term.patch"
fails = "bench"
