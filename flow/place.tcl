# ----------------------------------------------------------------------------
# place.tcl    Placement with the chains stitched, repair and legalization
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_stage 3_1_global

set_routing_layers -signal $signal_layers

if {[llength $spare_mix]} {
    source $project_root/flow/spares.tcl
}

global_placement -skip_io -timing_driven -incremental -density $place_density

# Spares are legalized with the logic
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [string match spare_* [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

# Each port that switches gets a buffer of its own, so that the chip's wire
# meets a known cell rather than the block's logic. Outputs such as
# fab_map and req_done came straight from their flip-flops.
buffer_ports

estimate_parasitics -placement

# scan_en is held at 0 for timing, which would leave its thousands of loads
# unbuffered. Repair sees it free, so it gets a buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement

# Setup repair before the tree, with ideal clocks. Hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set reports $build_dir/reports
file mkdir $reports

report_worst_slack -max -digits 3                     > $reports/3_place_slack.txt
report_worst_slack -min -digits 3                    >> $reports/3_place_slack.txt
report_tns -digits 3                                 >> $reports/3_place_slack.txt
report_checks -path_delay max -group_path_count 20 -format end > $reports/3_place_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {capacitance slew fanout} -digits 3 > $reports/3_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_drv.txt
report_design_area                                    > $reports/3_place_area.txt

source $project_root/flow/checks.tcl

write_stage 3_place
write_verilog $build_dir/3_place.v
