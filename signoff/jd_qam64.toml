include = ["signoff/jd.limits.toml", "signoff/jd.sources.toml"]
name = "jd-qam64"
design = "build/qam64/signoff.json"

[vars]
variant = "qam64"

[files]
synth = "build/qam64/synth/jd_top.v"
odb = "build/qam64/patch/final.odb"
gds = "build/qam64/final/jd_top.gds"

# The revision is placed and routed afresh on the base's grid database (eco/qam64_start.tcl). Macro placement is
# compared by scripts/check_macros_frozen.tcl, since every standard cell of the start is replaced.
[frozen]
start = "build/base/pdn/jd_top.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the 64QAM revision keeps the outline, pin shapes and pin order of the base"

[[mode]]
name = "func"
sdc = ["flow/jd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/jd_shift.sdc"]

# Scan flip-flops and their chains are stitched at placement (flow/place.tcl); the RTL ties scan_out low and
# leaves scan_in unread. Functional mode holds scan_en low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "eight scan chains stitched by placement after synthesis"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# CROSSINGS
# The two four-phase handshakes of the plan (Clocks, resets and crossings): each request and acknowledge level
# enters the other clock through a two-flop jd_sync, and the words they carry are held registers loaded only when
# their own side takes a request.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.snapshot_acknowledge_reg", "u_ring.snapshot_request_level_reg", "u_ring.status_acknowledge_reg", "u_ring.status_request_reg"]
reason = "request and acknowledge levels of the configuration snapshot and of the status transfer, each through a two-flop jd_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.snapshot_word[*]_reg"]
to = ["u_ring.config_enable_reg", "u_ring.config_llr_scale[*]_reg", "u_ring.config_modulation[*]_reg", "u_ring.config_qam64_reg", "u_ring.applied_commit[*]_reg"]
reason = "snapshot word, held on the ring side from the request until the acknowledge returns; the clk_jd side loads it only when the synchronised acknowledge arrives"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_word[*]_reg"]
to = ["u_ring.status_copy[*]_reg"]
reason = "status word, held on the clk_jd side from the request until the acknowledge returns; the ring side loads it only when the synchronised request arrives"

# The resets assert asynchronously and release through the two-stage jd_reset_sync of their own clock. In test_mode
# the pins drive the resets directly, so the entries hold in functional mode only.
[[crossing]]
scheme = "reset"
from = ["rst_jd_n"]
to = ["u_jd_reset_sync.first_stage_reg", "u_jd_reset_sync.second_stage_reg"]
modes = ["func"]
reason = "asynchronous assertion, release through jd_reset_sync on clk_jd"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset_sync.first_stage_reg", "u_ring_reset_sync.second_stage_reg"]
modes = ["func"]
reason = "asynchronous assertion, release through jd_reset_sync on clk_ring"
