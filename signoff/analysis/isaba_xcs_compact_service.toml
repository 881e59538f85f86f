# ----------------------------------------------------------------------------
# isaba_xcs_compact_service.toml    Analysis: compact derivative's power in service
# ----------------------------------------------------------------------------

# This is an analysis configuration outside the sign-off. It is run with
# --only power and gives no sign-off verdict. The specification's power
# figure stays the workload's, from the derivative's own configuration.
#
# It cannot include the locked limits, because an included file's
# power.workload can't be overridden. It therefore repeats only what the
# power check reads: kit, design, layout, the functional mode's constraints,
# the macros and the scan hold, all as in the derivative's sign-off.

kind     = "block"
kit      = "ihp-sg13g2"
name     = "isaba_xcs-$revision-service"
design   = "$design"
patience = 3

[vars]
revision = "compact"
layout   = "build/compact/7_compact"
design   = "build/compact/design.json"

[files]
def = "$layout.def"
gds = "$layout.gds"

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["eco/func.sdc"]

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
# Power in service
# ----------------------------------------------------------------------------

# The bench's random run with seed 1 fills 1,900 connections on ports 4 to
# 11, commits them, and then sends 1,000 mixed requests with a COMMIT in
# about every 50. The window starts just after the first flip gives the
# fabric a valid page (184.4 us) and ends before the last of those requests
# (377.4 us). It holds about 1,000 requests and 21 flips, and the fabric
# reads one page on every fab_clk.
[power]
mode     = "func"
corner   = "typ_1p20V_25C"
workload = "test=random,seed=1"
from_ns  = 185000
to_ns    = 375000
