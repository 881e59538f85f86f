# ----------------------------------------------------------------------------
# isaba_xcs_hold_compact.toml    Sign-off of the compact derivative with the launch hold
# ----------------------------------------------------------------------------

include  = "signoff/isaba_xcs_compact.limits.toml"
name     = "isaba_xcs-hold-compact"
design   = "build/hold/compact/design.json"
patience = 3

# The compact derivative (run C6) with the launch hold patch, made by a functional
# ECO on its routed layout. The patched RTL is a copy that make builds, and
# the layout is proved against its synthesis.
[vars]
layout = "build/hold/compact/9_hold"

[files]
synth = "build/hold/compact/synth/1_synth.v"
def   = "$layout.def"
gds   = "$layout.gds"

# The derivative has an outline and pin positions of its own, so nothing is
# held to an earlier layout here. Its pins keep the fixed stepping's edges
# and order, which make compact-views compares with that stepping's
# hand-off, since the frozen check cannot read a start layout whose page
# macros are of another kind.

# ----------------------------------------------------------------------------
# Frozen compact derivative
# ----------------------------------------------------------------------------

[frozen]
start  = "build/compact/7_compact.def"
keep   = ["pins", "pin_order", "outline"]
reason = "the launch hold changes logic inside the routed compact derivative and keeps its pins, their order and its outline. Its seven flip-flops join leaves of the core and ring clock trees, and the 133 launch registers take the names of registers without reset, so the trees are not held"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The constraints of the second stepping: 60 ps of hold uncertainty on every
# clock and 0.8 ns transitions, at the base's periods.
[[mode]]
name = "func"
sdc  = ["eco/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["eco/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
modes  = ["func"]
reason = "asynchronous reset pin, released through the core domain's two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["fab_rst_n"]
to     = ["u_fab_reset.first_stage", "u_fab_reset.second_stage"]
modes  = ["func"]
reason = "asynchronous reset pin, released through the fabric domain's two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.first_stage", "u_ring_reset.second_stage"]
modes  = ["func"]
reason = "asynchronous reset pin, released through the ring domain's two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_page_flip.request_launch", "u_page_flip.ack", "u_page_flip.u_request_sync.q", "u_page_flip.flip_due", "u_page_flip.page_select", "u_page_flip.page_valid"]
reason = "flip handshake levels, returned request, the flip that is due and fab-side page state, each into a two-stage synchronizer; the returned request and the due flip are joined only after their synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_sync.timeout_request", "u_cfg_sync.timeout_ack", "u_cfg_sync.status_request", "u_cfg_sync.status_ack"]
reason = "four-phase request and acknowledge levels of the configuration and status handshakes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fabric_read.parity_error"]
reason = "sticky parity flag, a level held until a fabric reset"

[[crossing]]
scheme = "qualified"
from   = ["u_page_flip.target_launch"]
to     = ["u_page_flip.read_page"]
reason = "target page held stable from before the flip request rises until the handshake is idle, loaded into the read page register one edge before the flip, when the synchronized request has been seen at two edges"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_sync.timeout_launch"]
to     = ["u_cfg_sync.core_flip_timeout"]
reason = "FLIP_TIMEOUT held in its launch register while the request is high, captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_sync.status_launch", "u_cfg_sync.requests_launch", "u_cfg_sync.recolors_launch", "u_cfg_sync.timeouts_launch"]
to     = ["u_cfg_sync.status_copy", "u_cfg_sync.ring_requests", "u_cfg_sync.ring_recolors", "u_cfg_sync.ring_timeouts"]
reason = "status and counters held in launch registers while the request is high, captured on the synchronized request"
