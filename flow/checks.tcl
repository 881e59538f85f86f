# ----------------------------------------------------------------------------
# checks.tcl    Stops the flow on unconstrained paths, macros or supplies
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# check_setup prints a section for each kind of missing constraint
sta::with_output_to_variable findings { check_setup -verbose }

# Spare flip-flops have their clock pins tied, so they are listed as
# unclocked. A section that lists only spares' pins is dropped.
set kept {}
set section {}
foreach line [concat [split $findings "\n"] {{}}] {
    if {![string match " *" $line] && $section ne {}} {
        set pins [lrange $section 1 end]
        set others [lsearch -all -inline -not -regexp $pins {^\s+spare_[0-9]+_\S+$}]
        if {![llength $pins] || [llength $others]} {
            lappend kept [lindex $section 0] {*}$others
        }
        set section {}
    }
    if {[string trim $line] ne ""} { lappend section $line }
}
set findings [join $kept "\n"]
if {[string trim $findings] ne ""} {
    lappend failures "check_setup:\n$findings"
}

# Every exception of the constraints must time some path. The forms below
# are the only ones the constraints use, and any other form stops the check.
set sdc_text [read [set sdc_file [open $project_root/constraints/func.sdc]]]
close $sdc_file
foreach line [split $sdc_text "\n"] {
    set line [string trim $line]
    if {![regexp {^(set_max_delay|set_false_path|set_multicycle_path|set_min_delay|set_clock_groups|set_disable_timing)} $line]} continue
    if {[regexp {\-from \[get_clocks (\w+)\] -to \[get_clocks (\w+)\]} $line -> from to]} {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max -group_path_count 1]
    } elseif {[regexp {\-from \$reset_ports$} $line]} {
        set paths [find_timing_paths -from [get_ports {core_rst_n fab_rst_n ring_rst_n}] -path_delay max -group_path_count 1]
    } else {
        lappend failures "exception of an unknown form: $line"
        continue
    }
    if {![llength $paths]} {
        lappend failures "exception matches no path: $line"
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach blockage [$block getBlockages] {
        set keep [$blockage getBBox]
        if {[$keep xMin] < [$box xMax] && [$box xMin] < [$keep xMax] && [$keep yMin] < [$box yMax] && [$box yMin] < [$keep yMax]} {
            lappend failures "macro $name overlaps a placement blockage"
        }
    }
    foreach {other other_box} $boxes {
        if {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
            lappend failures "macro $name overlaps $other"
        }
    }
    lappend boxes $name $box
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "power grid of $net: $message"
    }
}

if {[llength $failures]} {
    foreach failure $failures { puts "FLOW CHECK FAILED: $failure" }
    error "[llength $failures] flow checks failed"
}
puts "flow checks: constraints, macros and supplies clean"
