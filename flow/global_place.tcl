# ----------------------------------------------------------------------------
# global_place.tcl    First global placement and scan stitching
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_stage 2_2_pdn

set_routing_layers -signal $signal_layers

# The chains are stitched to where the flip-flops land here, and the second
# placement then sees the chains' wires.
global_placement -skip_io -timing_driven -density $place_density

if {[llength $sram_capture_units]} {
    source $project_root/flow/sram_capture.tcl
}

source $project_root/flow/scan_stitch.tcl

write_stage 3_1_global
