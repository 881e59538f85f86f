# ----------------------------------------------------------------------------
# global_route.tcl    Global routing with the channel capacities
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scenes.tcl]

read_scenes 4_cts
read_modes_propagated

set_routing_layers -signal $signal_layers

# Capacity held back by layer. Metal2 and Metal3 carry the cells' pins and
# the SRAM pin escapes, and crowding them slows detailed routing, so most of
# their room is kept for it. Metal5 keeps none back, so that the horizontal
# buses between the bitmaps and the engine logic rise off Metal3 where the
# two bitmaps meet. Metal3 still ran one track over there at a share of
# 0.55, while detailed routing left no marker, so it keeps 0.50 back.
set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    0.50
set_global_routing_layer_adjustment Metal4    0.10
set_global_routing_layer_adjustment Metal5    0.00
set_global_routing_layer_adjustment TopMetal1 0.10

set reports $build_dir/reports
file mkdir $reports
global_route \
    -congestion_report_file $reports/5_1_congestion.rpt \
    -verbose

estimate_parasitics -global_routing
report_scenes 5_1_routed

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------

# Hold margins by class as after the tree, since extraction moved the SRAM
# and scan inputs by up to 80 ps against these estimates (run R10).
source [file join [file dirname [info script]] hold_classes.tcl]
set load_margin 15
repair_design -cap_margin $load_margin -slew_margin $load_margin
repair_timing -setup -setup_margin 0.0
report_hold_classes $reports/5_1_hold_classes.txt
set hold_margin [set_hold_margins {register 0.03 port 0.03 sram_input 0.08 scan_shift 0.08}]
repair_timing -hold -hold_margin $hold_margin
clear_hold_margins
detailed_placement

# A whole new route rather than an incremental one, because only the whole
# route runs the rounds that clear the last overflow. It takes seconds here.
global_route \
    -congestion_report_file $reports/5_1_congestion.rpt \
    -verbose

write_guides $build_dir/5_1_grt.guide
estimate_parasitics -global_routing
report_scenes 5_1_grt
report_clock_skew -digits 3 > $reports/5_1_grt_skew.txt

write_stage 5_1_grt
