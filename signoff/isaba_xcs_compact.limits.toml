# ----------------------------------------------------------------------------
# isaba_xcs_compact.limits.toml    Limits of the compact derivative
# ----------------------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"

# Ceiling on synthesized cells: twice the planned 30,000, because synthesis
# settings alone move the count by half.
cells = 60000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal1"

# Transition limit of the second stepping. Crossing delays are bounded by
# one core period.
[timing]
max_slew_ns  = 0.8
max_delay_ns = 7.2

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Core clock at 137.5 MHz with 3% setup uncertainty. Hold uncertainty is
# the second stepping's 60 ps on every clock.
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 7.2727
uncertainty_ns = [0.060, 0.219]

[[timing.clock]]
name           = "fab_clk"
modes          = ["func"]
period_ns      = 12.860
uncertainty_ns = [0.060, 0.386]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.060, 1.2]

# Scan shift runs every clock at 25 MHz.
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.060, 1.2]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["req_*"]
modes     = ["func"]
input_ns  = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name      = ["cmd_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["fab_*"]
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Scan data ports carry no functional traffic; 40% of their chain's clock.
[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 15.0

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Power is measured as for the released steppings: the bench's workload run
# at 137.5 MHz, functional mode, typical corner.
[power]
mode     = "func"
corner   = "typ_1p20V_25C"
workload = "test=workload"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Worst service time of any request, with the command link ready.
[[goal]]
figure = "bench_max_request_cycles"
max    = 48

# Reload of all 4,032 VC-12 connections, in the workload run.
[[goal]]
figure = "bench_reload_us"
max    = 1500

# Outline of the derivative: an L at 52% utilization whose notch is a quarter
# of the bounding box. Cells of the spares layout (501,220 um2) and the seven
# macros (674,236 um2) fill 52% of the L, which is three quarters of a box of
# 3,013,991 um2. The die may not grow past it.
[[goal]]
figure = "die_area_um2"
max    = 3014000

# Power in the workload at most 26.0 mW, about a quarter under the fixed
# stepping's 34.41 mW.
[[goal]]
figure = "power_mw"
max    = 26.0
