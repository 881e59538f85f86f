# ----------------------------------------------------------------------------
# isaba_xcs_hold_compact_metal.toml    Sign-off of the compact metal revision with the launch hold
# ----------------------------------------------------------------------------

include  = "signoff/isaba_xcs_compact.limits.toml"
name     = "isaba_xcs-hold-compact-metal"
design   = "build/hold/compact_metal/design.json"
patience = 3

# The compact metal revision (run CM5) made again on the compact derivative
# with the launch hold: the fifth patch from its spare cells by a change of
# wires and vias on Via1 to Metal3 alone. Its RTL, the fifth patch and the
# launch hold patch on a copy that make builds, is what the layout is
# proved against.
[vars]
layout = "build/hold/compact_metal/7_compact_metal"

[files]
synth = "build/hold/compact_metal/synth/1_synth.v"
def   = "$layout.def"
gds   = "$layout.gds"

# ----------------------------------------------------------------------------
# Base layers, pins and upper metals of the derivative
# ----------------------------------------------------------------------------

# Spare flip-flops join leaves of the core and fab clock trees, so the trees
# are not held. Metal4 holds Via3 and Via4 as well, and TopMetal1 holds
# TopVia1. The excepted nets are those whose Via1 cuts moved, each named as
# the layer item prints it.
[frozen]
start  = "build/hold/compact/9_hold.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
except = [
    "_05904_",
    "_06065_",
    "_08831_",
    "_09215_",
    "net408",
    "net630",
    "net6778",
    "net852",
    "spare_00_low_4",
    "spare_06_low_0",
    "spare_06_low_2",
    "spare_06_low_4",
    "spare_12_low_1",
    "spare_12_low_2",
    "u_page_1.port_a_off_n",
    "u_page_flip.fab_down",
    "u_page_flip.fab_live",
    "u_page_flip.live_one",
    "u_page_flip.u_live_sync.first_stage",
    "u_ring_node.id_bit8_next",
    "u_ring_node.id_bit9_next",
    "u_ring_node.id_input_1",
    "u_ring_node.id_read",
    "u_ring_node.id_read_n",
    "u_sched_ctrl.idle_held",
    "u_sched_ctrl.prewrite_copy",
    "u_sched_ctrl.prewrite_go",
    "u_sched_ctrl.rewrite_clear_idle_n",
    "u_sched_ctrl.rewrite_go_n",
    "u_sched_ctrl.rewrite_held_n",
    "u_sched_ctrl.rewrite_pending_copy",
    "u_sched_ctrl.state_enable_raw",
    "u_sched_ctrl.state_enable_raw_n",
    "u_sched_ctrl.state_held_n",
    "u_sched_ctrl.state_upper_nonzero",
]
reason = "a metal-only change of the compact derivative on the masks of Via1, Metal2, Via2 and Metal3: every cell stays as it was, so the base layers' masks are reused, and the pins, their order, the outline and the masks of Metal1 and from Via3 up stay as they were. The nets under except are those whose Via1 cuts were added or removed at cell pins; the layer item counts each cut's landing as a Metal1 change. The Metal1 mask is what the revision keeps, and make compact-metal-layers, run by make signoff, compares the merged GDS shapes layer by layer and finds Metal1 unchanged"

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
from   = ["spare_00_dfrbpq_1_17"]
reason = "u_page_flip.fab_live, made from this spare flip-flop: a level that the fab reset clears and the first fab_clk edge after its release sets, into the core's two-stage synchronizer u_live_sync (spares spare_06_dfrbpq_1_17 and spare_06_dfrbp_1_18)"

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
