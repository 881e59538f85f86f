# ----------------------------------------------------------------------------
# isaba_xcs_hold_metal.toml    Sign-off of the metal revision with the launch hold
# ----------------------------------------------------------------------------

include  = "signoff/isaba_xcs_lp.limits.toml"
name     = "isaba_xcs-hold-metal"
design   = "build/hold/metal/design.json"
patience = 3

# The metal revision (run M6) made again on the spares layout with the
# launch hold: the read-enable patch from its spare cells by a change of
# wires and vias alone. Its RTL, the third patch and the launch hold patch
# on a copy that make builds, is what the layout is proved against.
[vars]
layout = "build/hold/metal/7_metal"

[files]
synth = "build/hold/metal/synth/1_synth.v"
def   = "$layout.def"
gds   = "$layout.gds"

# ----------------------------------------------------------------------------
# Base layers, pins and top metals of the spares layout
# ----------------------------------------------------------------------------

# The spare flip-flop that takes the request's third stage joins a leaf of
# the fab clock's tree, so the tree is not held. The excepted nets are
# those whose Via1 cuts moved, each named as the layer item prints it.
[frozen]
start  = "build/hold/spare/9_hold.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = [
    "_00708_",
    "_00711_",
    "_00712_",
    "_10100_",
    "eco_flip_next_n",
    "eco_page0_enable_next",
    "eco_page0_wanted_n",
    "eco_page1_enable_next",
    "eco_page1_wanted_n",
    "spare_00_low_0",
    "spare_00_low_2",
    "spare_00_low_4",
    "spare_00_low_5",
    "spare_01_low_0",
    "u_page_flip.read_held[0]",
    "u_page_flip.request_armed",
    "u_page_flip.request_held",
    "u_page_flip.u_request_sync.q",
]
reason = "a metal-only change of the spares layout: every cell stays as it was, so the base layers' masks are reused, and the pins, their order, the outline and the masks of Metal1 and of TopVia1 to TopMetal2 stay as they were. The nets under except are the rerouted nets whose Via1 cuts were added or removed at cell pins; the layer item counts each cut's landing as a Metal1 change. The merged Metal1 mask is what the revision keeps, and make metal-layers, run by make signoff, compares the merged GDS shapes layer by layer and finds Metal1 unchanged"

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
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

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
from   = ["u_page_flip.request_launch", "u_page_flip.ack", "u_page_flip.u_request_sync.q", "u_page_flip.page_select", "u_page_flip.page_valid"]
reason = "flip handshake levels, returned request and fab-side page state, each into a two-stage synchronizer"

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
to     = ["u_page_flip.page_select"]
reason = "target page held stable while the flip request is high, loaded when the synchronized request is seen"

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
