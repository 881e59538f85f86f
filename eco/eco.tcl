# ----------------------------------------------------------------------------
# eco.tcl    Hold and transition ECO on the routed base (setup too, if asked)
# ----------------------------------------------------------------------------

# Arguments by environment: ECO_BASE (the routed database to start from),
# ECO_SPEF_SLOW and ECO_SPEF_FAST (its parasitics at each corner) and
# ECO_BUILD, the output folder, ECO_SETUP_MARGIN where setup is to be
# repaired too, and ECO_SKEW_TARGET where early core_clk leaves are to be
# delayed. The script runs three times, each time on
# the last one's result and extraction, and changes nothing there unless
# the new routes broke a limit.
source [file join [file dirname [info script]] scenes.tcl]

set eco_build $::env(ECO_BUILD)
set reports   $eco_build/reports
file mkdir $reports

read_timing_scenes $::env(ECO_BASE)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Base placement
# ----------------------------------------------------------------------------

remove_fillers

set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
puts "base cells without fill: [dict size $base_cells]"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Same layers and capacities as the base's global route, so that the
# incremental route sees the channels as the base did.
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    0.55
set_global_routing_layer_adjustment Metal4    0.10
set_global_routing_layer_adjustment Metal5    0.00
set_global_routing_layer_adjustment TopMetal1 0.10

global_route -start_incremental

# Nets that the repairs make or change are estimated from their routes, and
# every other net keeps the extracted values read last.
estimate_parasitics -global_routing
read_corner_parasitics $::env(ECO_SPEF_SLOW) $::env(ECO_SPEF_FAST)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Where ECO_SKEW_TARGET is set (the speed grade sets it), each leaf buffer
# of the core_clk tree whose earliest flip-flop the extraction puts more
# than that target before the latest flip-flop gets a buffer in front of
# it, which delays its whole cluster. The grade's routed tree had two such
# leaves, whose 15 flip-flops alone took the spread over the Isaba-XCS
# Specification's 0.2 ns (run G3).
if {[info exists ::env(ECO_SKEW_TARGET)]} {
    set leaf_arrivals [dict create]
    foreach clock_pin [all_registers -clock core_clk -clock_pins] {
        set master [get_property [get_cells -of_objects $clock_pin] ref_name]
        if {[string match RM_* $master] || [string match *slgcp* $master]} continue
        set net [[$block findITerm [get_full_name $clock_pin]] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict lappend leaf_arrivals [[$iterm getInst] getName] [get_property $clock_pin arrival_max_rise]
            }
        }
    }
    set latest [tcl::mathfunc::max {*}[concat {*}[dict values $leaf_arrivals]]]
    set delayed 0
    dict for {leaf times} $leaf_arrivals {
        set earliest [tcl::mathfunc::min {*}$times]
        if {$earliest >= $latest - $::env(ECO_SKEW_TARGET)} continue
        set leaf_inst [$block findInst $leaf]
        set box [$leaf_inst getBBox]
        set leaf_input A
        if {[string match *slgcp* [[$leaf_inst getMaster] getName]]} { set leaf_input CLK }
        insert_buffer -load_pins [get_pins $leaf/$leaf_input] -buffer_cell sg13g2_buf_2 \
            -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
            -buffer_name ${leaf}_delay -net_name ${leaf}_delayed
        puts [format "leaf %s: %d flip-flops from %.3f ns, latest %.3f ns, delayed" $leaf [llength $times] $earliest $latest]
        incr delayed
    }
    puts "core_clk leaves delayed: $delayed"
}

# A layout that is to meet a new period names a setup margin in
# ECO_SETUP_MARGIN (the speed grade does), and its setup ends are repaired
# first, by sizing and buffering in place: the cells of the routed layout
# are not moved. The steppings at 137.5 MHz name none and skip this.
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves
}

# The base leaves about 70 ps of hold slack at 60 ps of uncertainty (72 ps
# on run R11), so only ends that an earlier edit has sped up fall under this
# margin and get padded.
# Ends above it are left alone, or the repair pads hundreds of ends that
# already meet hold and spends the change budget on them.
set hold_margin 0.065
repair_timing -hold -hold_margin $hold_margin -hold_missed_only \
    -skip_cell_moves -skip_remap -skip_placing_again

# A tenth of the slew limit is kept in hand for the new wires, which are
# estimated here and extracted only at sign-off, and the base's 15% of the
# load limits, which sign-off's maximum RC needed at an SRAM read output.
# The slew repair lifts the case analysis, which is then set again by hand,
# because reading the constraints again would time the port loads wrongly.
set slew_margin 10
set load_margin 15
lift_case_analysis
repair_design -slew_margin $slew_margin -cap_margin $load_margin

# The slew repair can turn a hold delay cell into a buffer or split a slow
# wire, which speeds up short paths such as the write data of a page macro,
# so hold is repaired again behind it.
hold_case_analysis
repair_timing -hold -hold_margin $hold_margin -hold_missed_only \
    -skip_cell_moves -skip_remap -skip_placing_again

# ----------------------------------------------------------------------------
# Placement of the new and resized cells
# ----------------------------------------------------------------------------

proc is_base_cell {inst} {
    set name [$inst getName]
    if {![dict exists $::base_cells $name]} { return 0 }
    lassign [dict get $::base_cells $name] master x y orient status
    expr {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq [list $x $y]
          && [$inst getOrient] eq $orient}
}

# Every base cell that kept its size and place is locked while the new ones
# are legalized, then takes its own status back.
proc place_changed_cells {} {
    set unchanged {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_base_cell $inst] && ![$inst isFixed]} {
            $inst setPlacementStatus LOCKED
            lappend unchanged $inst
        }
    }
    detailed_placement
    foreach inst $unchanged {
        $inst setPlacementStatus [lindex [dict get $::base_cells [$inst getName]] 4]
    }
    check_placement
}

place_changed_cells

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

# Every signal net on a new, resized or moved cell loses its wires, so the
# router rebuilds it whole from the new pins.
set touched_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
    if {[is_base_cell $inst]} continue
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched_nets [$net getName] $net
    }
}
foreach net [dict values $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "cells added, resized or moved: $changed_cells"
puts "nets routed again: [dict size $touched_nets]"

global_route -end_incremental

# Signal wires keep off Metal1, as in the base, because the SRAMs' wide
# Metal1 along their edges needs more space than the technology LEF gives.
lassign [split $signal_layers -] bottom_layer top_layer

file delete -force $reports/route_drc.rpt
detailed_route \
    -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -verbose 1

# Diodes where the new wires break the antenna rule, as in the base
set antenna_nets [check_antennas -report_file $reports/antenna_before.rpt]
puts "antenna violations after the route: $antenna_nets"
if {$antenna_nets > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    place_changed_cells
    file delete -force $reports/route_drc.rpt
    detailed_route \
        -output_drc $reports/route_drc.rpt \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer \
        -verbose 1
}
set antenna_nets [check_antennas -report_file $reports/antenna.rpt]
puts "antenna violations at the end: $antenna_nets"

# ----------------------------------------------------------------------------
# Fill, supplies and the database
# ----------------------------------------------------------------------------

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement

# Written before extraction, which drops the router's patches
write_db      $eco_build/7_eco.odb
write_def     $eco_build/7_eco.def
write_verilog $eco_build/7_eco.v

set_extraction_rules_file $platform_dir/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $eco_build/7_eco.spef
