# ----------------------------------------------------------------------------
# spares.tcl    Spare cell groups on a grid and beside units
# ----------------------------------------------------------------------------

# Sourced by place.tcl after global placement when spare_mix is set. Each
# group holds spare_mix, its own tie cells and a spare tie-high, placed as
# a cluster of rows at one point. Groups stand on a regular grid over the
# L's rows, clear of the macros' halos and the notch, and one more beside
# each unit of spare_units (at the centroid of its flip-flops). The groups
# are held fixed through the incremental global placement, so that the
# logic spreads around them, and are legalized with it afterwards.

set block     [ord::get_db_block]
set db_units  [$block getDefUnits]
set spare_lib [[ord::get_db] findMaster sg13g2_tielo]

# Core box from the rows, and the blocked boxes
set core_box {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {$core_box eq {}} {
        set core_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lset core_box 0 [expr {min([lindex $core_box 0], [$box xMin])}]
        lset core_box 1 [expr {min([lindex $core_box 1], [$box yMin])}]
        lset core_box 2 [expr {max([lindex $core_box 2], [$box xMax])}]
        lset core_box 3 [expr {max([lindex $core_box 3], [$box yMax])}]
    }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set keep_out {}
set halo [expr {round($macro_halo * $db_units)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Footprint of one group, for the test against the blocked boxes
set group_cells {}
foreach {master count} $spare_mix {
    for {set copy 0} {$copy < $count} {incr copy} { lappend group_cells $master }
}
set input_count 0
foreach master $group_cells {
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} { incr input_count }
    }
}
set tie_count [expr {($input_count + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set group_width 0
foreach master [concat $group_cells [lrepeat $tie_count sg13g2_tielo] sg13g2_tiehi] {
    incr group_width [[[ord::get_db] findMaster $master] getWidth]
}
set group_width  [expr {int(ceil(double($group_width) / $spare_group_rows / $site_width)) * $site_width + 4 * $site_width}]
set group_height [expr {$spare_group_rows * $row_height}]

proc spare_fits {x y} {
    set box [list $x $y [expr {$x + $::group_width}] [expr {$y + $::group_height}]]
    lassign $::core_box cx0 cy0 cx1 cy1
    if {[lindex $box 0] < $cx0 || [lindex $box 1] < $cy0 || [lindex $box 2] > $cx1 || [lindex $box 3] > $cy1} {
        return 0
    }
    foreach other $::keep_out {
        if {[lindex $box 0] < [lindex $other 2] && [lindex $other 0] < [lindex $box 2] &&
            [lindex $box 1] < [lindex $other 3] && [lindex $other 1] < [lindex $box 3]} {
            return 0
        }
    }
    return 1
}

set unit_points {}

# Points beside units, first, at the centroid of their flip-flops
foreach unit $spare_units {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match "$unit.*" [$inst getName]]} continue
        if {![[$inst getMaster] isSequential]} continue
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {$count == 0} {
        error "spare unit $unit has no flip-flops"
    }
    lappend unit_points [list $unit [expr {round($sum_x / $count) - $group_width / 2}] \
                               [expr {round($sum_y / $count) - $group_height / 2}]]
}
set points $unit_points

# Grid points, centred in the core
set pitch [expr {round($spare_pitch * $db_units)}]
lassign $core_box cx0 cy0 cx1 cy1
set columns [expr {int(($cx1 - $cx0) / $pitch)}]
set lines   [expr {int(($cy1 - $cy0) / $pitch)}]
set x_start [expr {$cx0 + (($cx1 - $cx0) - ($columns - 1) * $pitch) / 2}]
set y_start [expr {$cy0 + (($cy1 - $cy0) - ($lines - 1) * $pitch) / 2}]
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x_start + $column * $pitch - $group_width / 2}]
        set y [expr {$y_start + $line * $pitch - $group_height / 2}]
        lappend points [list grid $x $y]
    }
}

# Nearest free spot, on rings of one group's size
proc spare_spot {x y} {
    if {[spare_fits $x $y]} { return [list $x $y] }
    set step [expr {max($::group_width, $::group_height)}]
    for {set ring 1} {$ring <= 40} {incr ring} {
        set best {}
        set best_distance {}
        for {set i [expr {-$ring}]} {$i <= $ring} {incr i} {
            foreach {dx dy} [list $i [expr {-$ring}] $i $ring [expr {-$ring}] $i $ring $i] {
                set nx [expr {$x + $dx * $step}]
                set ny [expr {$y + $dy * $step}]
                if {[spare_fits $nx $ny]} {
                    set distance [expr {hypot($dx, $dy)}]
                    if {$best eq {} || $distance < $best_distance} {
                        set best [list $nx $ny]
                        set best_distance $distance
                    }
                }
            }
        }
        if {$best ne {}} { return $best }
    }
    return {}
}

proc keep_out_add {x y} {
    lappend ::keep_out [list $x $y [expr {$x + $::group_width}] [expr {$y + $::group_height}]]
}

# Row orientation by height
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

# Groups
set group_number 0
set placed_boxes {}
set spare_report {}
# Centres of the logic cells, for the reach of the groups
set logic_centres {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend logic_centres [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cells that global placement left in a macro's halo are legalized out of
# it later, and no group can stand there, so a layout may leave them out.
if {[info exists spare_reach_skip_blocked] && $spare_reach_skip_blocked} {
    set kept {}
    foreach {x y} $logic_centres {
        set blocked 0
        foreach box $keep_out {
            if {$x > [lindex $box 0] && $x < [lindex $box 2] && $y > [lindex $box 1] && $y < [lindex $box 3]} {
                set blocked 1
                break
            }
        }
        if {!$blocked} { lappend kept $x $y }
    }
    set logic_centres $kept
}

# Port buffers
# They are placed at their pins after the groups, so a layout may count the
# pins among the logic cells.
if {[info exists spare_reach_ports] && $spare_reach_ports} {
    foreach bterm [$block getBTerms] {
        set box [$bterm getBBox]
        lappend logic_centres [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}

# Logic cell farthest from every group's centre, and its distance
proc farthest_cell {} {
    set worst -1
    set place {}
    foreach {x y} $::logic_centres {
        set nearest {}
        foreach group $::placed_boxes {
            set distance [expr {abs([lindex $group 0] + $::group_width / 2 - $x) +
                                abs([lindex $group 1] + $::group_height / 2 - $y)}]
            if {$nearest eq {} || $distance < $nearest} { set nearest $distance }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set place [list $x $y]
        }
    }
    list $worst {*}$place
}

# Grid and unit points first. Then, while a logic cell lies farther than
# spare_reach from every group's centre, a group is added at that cell.
set reach [expr {round($spare_reach * $db_units)}]
set added 0
set point_index 0
while {1} {
    if {$point_index == [llength $points]} {
        lassign [farthest_cell] worst far_x far_y
        if {$worst <= $reach} break
        if {$added == $spare_reach_groups} {
            error [format "a logic cell at (%.1f, %.1f) um lies %.1f um from the nearest spare group after %d added groups" \
                [expr {$far_x / double($db_units)}] [expr {$far_y / double($db_units)}] [expr {$worst / double($db_units)}] $added]
        }
        lappend points [list reach [expr {$far_x - $group_width / 2}] [expr {$far_y - $group_height / 2}]]
        incr added
    }
    lassign [lindex $points $point_index] origin x y
    incr point_index
    # A point in a blocked box moves to the nearest free spot. A grid point
    # that would move more than half a pitch is left out.
    set spot [spare_spot $x $y]
    if {$spot eq {}} {
        if {$origin eq "grid"} continue
        error "no room for the spare group beside $origin at [expr {$x / $db_units}] [expr {$y / $db_units}]"
    }
    if {$origin eq "grid" && hypot([lindex $spot 0] - $x, [lindex $spot 1] - $y) > $pitch / 2} continue
    lassign $spot x y
    set y [expr {$cy0 + int(($y - $cy0) / $row_height) * $row_height}]
    set x [expr {$cx0 + int(($x - $cx0) / $site_width) * $site_width}]

    # A grid point within half a pitch of a group is left out, and a unit's
    # point within a quarter pitch, since that group serves it
    set taken 0
    foreach other $placed_boxes {
        set distance [expr {hypot([lindex $other 0] - $x, [lindex $other 1] - $y)}]
        if {($origin eq "grid" && $distance < $pitch / 2) || ($origin ne "grid" && $origin ne "reach" && $distance < $pitch / 4)} {
            set taken 1
        }
    }
    if {$taken} continue
    lappend placed_boxes [list $x $y]
    keep_out_add $x $y

    set group [format "spare_%02d" $group_number]
    incr group_number

    # Cells, filled row by row
    set members {}
    set index 0
    foreach master $group_cells {
        set kind [string map {sg13g2_ ""} $master]
        lappend members [list $master ${group}_${kind}_$index]
        incr index
    }
    for {set tie 0} {$tie < $tie_count} {incr tie} {
        lappend members [list sg13g2_tielo ${group}_tielo_$tie]
    }
    lappend members [list sg13g2_tiehi ${group}_tiehi]

    set row 0
    set cursor $x
    set row_limit [expr {$x + $group_width}]
    set instances {}
    foreach member $members {
        lassign $member master name
        set master_db [[ord::get_db] findMaster $master]
        if {$cursor + [$master_db getWidth] > $row_limit} {
            incr row
            set cursor $x
        }
        set inst [odb::dbInst_create $block $master_db $name]
        set row_y [expr {$y + $row * $row_height}]
        $inst setOrient [dict get $row_orient $row_y]
        $inst setLocation $cursor $row_y
        $inst setPlacementStatus FIRM
        set cursor [expr {$cursor + [$master_db getWidth]}]
        lappend instances $inst
    }

    # Tie-offs, at most spare_tie_fanout inputs on each tie cell
    set tie 0
    set loads 0
    set net [odb::dbNet_create $block ${group}_low_0]
    [[$block findInst ${group}_tielo_0] findITerm L_LO] connect $net
    foreach inst $instances {
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_tielo" || $master eq "sg13g2_tiehi"} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
            if {$loads == $spare_tie_fanout} {
                incr tie
                set loads 0
                set net [odb::dbNet_create $block ${group}_low_$tie]
                [[$block findInst ${group}_tielo_$tie] findITerm L_LO] connect $net
            }
            $iterm connect $net
            incr loads
        }
    }
    lappend spare_report [format "%s %-18s %9.2f %9.2f" $group $origin \
        [expr {double($x) / $db_units}] [expr {double($y) / $db_units}]]
}

# Gates and ties are kept from repair. Flip-flops stay free, since the tree
# builder stops on a flip-flop that is kept.
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {[[$inst getMaster] isSequential]} continue
    $inst setDoNotTouch 1
}
connect_supplies

puts "spares: $added groups added for reach"
puts "spares: $group_number groups of [llength $group_cells] cells, $tie_count tie-low cells and a tie-high each"
file mkdir $build_dir/reports
set handle [open $build_dir/reports/spare_groups.txt w]
puts $handle [join $spare_report \n]
close $handle
