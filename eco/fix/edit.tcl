# ----------------------------------------------------------------------------
# edit.tcl    Flip fix edits on the routed second stepping
# ----------------------------------------------------------------------------

# Arguments by environment: FIX_BASE (the routed database to start from),
# FIX_EDITS (the netlist edits computed from the patched RTL's synthesis),
# FIX_SPEF_SLOW and FIX_SPEF_FAST (the base's parasitics) and FIX_OUT, the
# output folder. Timing repair on the extracted result follows in the
# second stepping's own ECO script.
source [file join [file dirname [info script]] .. scenes.tcl]

set out     $::env(FIX_OUT)
set reports $out/reports
file mkdir $reports

read_timing_scenes $::env(FIX_BASE)
set block [ord::get_db_block]

remove_fillers

# ----------------------------------------------------------------------------
# Base state
# ----------------------------------------------------------------------------

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}

set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set base_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set base_nets [$net getName] [net_pins $net]
}
puts "base cells without fill: [dict size $base_cells]"

# Same layers and capacities as the base's global route
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    0.55
set_global_routing_layer_adjustment Metal4    0.10
set_global_routing_layer_adjustment Metal5    0.00
set_global_routing_layer_adjustment TopMetal1 0.10

global_route -start_incremental

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

source $::env(FIX_EDITS)
connect_supplies

set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $base_cells [$inst getName]]} {
        lappend new_cells $inst
    }
}
set removed 0
foreach name [dict keys $base_cells] {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}
puts "cells added: [llength $new_cells]"
puts "cells removed: $removed"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the centre of the placed cells it connects to.
# A cell joined only to other new cells takes their places once they have
# one, so the loop runs until nothing moves.
proc pin_neighbours_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![$cell isPlaced]} continue
            set box [$cell getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {![llength $xs]} { return {} }
    list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
         [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
}

set unplaced $new_cells
for {set pass 0} {[llength $unplaced] && $pass < 20} {incr pass} {
    set waiting {}
    foreach inst $unplaced {
        set centre [pin_neighbours_centre $inst]
        if {![llength $centre]} {
            lappend waiting $inst
            continue
        }
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
}
if {[llength $unplaced]} {
    error "[llength $unplaced] new cells connect to no placed cell"
}

proc is_base_cell {inst} {
    set name [$inst getName]
    if {![dict exists $::base_cells $name]} { return 0 }
    lassign [dict get $::base_cells $name] master x y orient status
    expr {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq [list $x $y]
          && [$inst getOrient] eq $orient}
}

# Base cells are locked while the new ones are legalized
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

# ----------------------------------------------------------------------------
# Repair of the new logic
# ----------------------------------------------------------------------------

# The new cells come sized for no wires. Their nets are estimated from the
# placement, every other net keeps the base's extraction, and setup is
# repaired with a margin for the routes to come. Hold and transitions are
# repaired on the extraction of the routed edit, in the next round.
estimate_parasitics -placement
read_corner_parasitics $::env(FIX_SPEF_SLOW) $::env(FIX_SPEF_FAST)

# The margins of the second stepping's repair rounds, which its base
# already meets, so that only nets of the new logic are repaired here
set slew_margin 10
set load_margin 15
lift_case_analysis
repair_design -slew_margin $slew_margin -cap_margin $load_margin
hold_case_analysis
repair_timing -setup -setup_margin 0.15 -skip_pin_swap

set start_places [dict create]
foreach inst $new_cells {
    dict set start_places [$inst getName] [$inst getLocation]
}

place_changed_cells

set moved 0
foreach inst $new_cells {
    lassign [dict get $start_places [$inst getName]] x y
    lassign [$inst getLocation] final_x final_y
    set moved [expr {max($moved, abs($final_x - $x) + abs($final_y - $y))}]
}
puts "largest legalization move of a new cell: [expr {$moved / 1000.0}] um"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# A net left without pins is deleted, and every net whose pins changed
# loses its wires, so that the router builds it again whole.
set touched 0
set deleted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set pins [net_pins $net]
    if {![llength $pins]} {
        odb::dbNet_destroy $net
        incr deleted
        continue
    }
    set changed [expr {![dict exists $base_nets $name] || [dict get $base_nets $name] ne $pins}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {![is_base_cell [$iterm getInst]]} { set changed 1; break }
        }
    }
    if {$changed} {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr touched
    }
}
puts "nets deleted: $deleted"
puts "nets routed again: $touched"

global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer

file delete -force $reports/route_drc.rpt
detailed_route \
    -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -verbose 1

# The router also rips up and rebuilds neighbours of the changed nets, and
# can leave a spacing fault on one of them. Such a net loses its wires and
# is routed again, with other random choices, up to twice.
proc violation_nets {report} {
    set names {}
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {[regexp {srcs:(.*)$} $line -> sources]} {
            foreach source [regexp -all -inline {net:(\S+)} $sources] {
                if {[string match net:* $source]} { continue }
                lappend names $source
            }
        }
    }
    close $handle
    lsort -unique $names
}

for {set attempt 0} {$attempt < 2} {incr attempt} {
    set names [violation_nets $reports/route_drc.rpt]
    if {![llength $names]} break
    puts "route violations on [llength $names] nets, routed again: $names"
    global_route -start_incremental
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "violation on unknown net $name" }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    file delete -force $reports/route_drc.rpt
    detailed_route \
        -output_drc $reports/route_drc.rpt \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer \
        -or_seed [expr {$attempt + 1}] \
        -verbose 1
}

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

write_db      $out/8_fix.odb
write_def     $out/8_fix.def
write_verilog $out/8_fix.v

set_extraction_rules_file $platform_dir/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $out/8_fix.spef
