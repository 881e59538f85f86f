# ----------------------------------------------------------------------------
# scenes.tcl    Corners and modes of the second stepping
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

set eco_dir [file dirname [file normalize [info script]]]

set slow_views [list $slow_lib {*}$sram_slow_libs]
set fast_views [list $fast_lib {*}$sram_fast_libs]
set scene_names {slow fast shift_slow shift_fast}

# Scenes slow and fast time the functional mode
proc read_timing_scenes {database} {
    define_corners slow fast
    foreach lib $::slow_views { read_liberty -corner slow $lib }
    foreach lib $::fast_views { read_liberty -corner fast $lib }
    read_db $database

    read_sdc -mode func  $::eco_dir/func.sdc
    read_sdc -mode shift $::eco_dir/shift.sdc
    define_scene shift_slow -mode shift -liberty $::slow_views
    define_scene shift_fast -mode shift -liberty $::fast_views
    read_modes
    source $::platform_dir/setRC.tcl
    set_cut_resistances
}

# Both modes with the tree's latency
proc read_modes {} {
    set ::clock_tree_built 1
    foreach mode {func shift} {
        set_mode $mode
        read_sdc $::eco_dir/$mode.sdc
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

# The scan enable and test mode nets switch in silicon whatever the mode,
# but the timer checks no slew on a net that case analysis holds. Their
# slews are judged and repaired with the case analysis lifted.
proc lift_case_analysis {} {
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports {scan_en scan_mode}]
    }
    set_mode func
}

# Case analysis of the modes' constraints, set again without reading them
proc hold_case_analysis {} {
    foreach {mode value} {func 0 shift 1} {
        set_mode $mode
        set_case_analysis $value [get_ports {scan_en scan_mode}]
    }
    set_mode func
}

# Maximum RC on the slow scenes, minimum RC on the fast ones
proc read_corner_parasitics {slow_spef fast_spef} {
    foreach path [list $slow_spef $fast_spef] {
        if {![file exists $path]} { error "no parasitics at $path" }
    }
    foreach scene {slow shift_slow} { read_spef -corner $scene $slow_spef }
    foreach scene {fast shift_fast} { read_spef -corner $scene $fast_spef }
}

# Worst slack, total and count of failing ends for one scene and side
proc scene_slack {scene side} {
    set paths [find_timing_paths -scenes $scene -path_delay $side \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst 1e30
    set total 0.0
    set failing 0
    foreach path $paths {
        set slack [$path slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0.0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    if {![llength $paths]} { error "no $side paths in scene $scene" }
    list [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing
}

# Pins over the slew limit, counted from the violator report
proc scene_slews {scene report} {
    report_check_types -scenes $scene -max_slew -violators -digits 3 > $report
    set over 0
    set worst 0.0
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
            incr over
            set worst [expr {max($worst, $slew)}]
        }
    }
    close $handle
    list $over $worst
}

# Slews are counted last, with the case analysis lifted for good
proc report_timing_scenes {reports stage} {
    file mkdir $reports
    set summary [open $reports/${stage}_summary.txt w]
    puts $summary [format "%-11s %9s %9s %6s %9s %9s %6s %6s %9s" \
        scene setup_wns setup_tns ends hold_wns hold_tns ends slews worst_ns]
    set rows [dict create]
    foreach scene $::scene_names {
        dict set rows $scene [concat [scene_slack $scene max] [scene_slack $scene min]]
        report_checks -scenes $scene -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
            > $reports/${stage}_${scene}_setup.txt
        report_checks -scenes $scene -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 3 \
            > $reports/${stage}_${scene}_hold.txt
    }

    lift_case_analysis
    foreach scene $::scene_names {
        lassign [dict get $rows $scene] setup_worst setup_total setup_count hold_worst hold_total hold_count
        lassign [scene_slews $scene $reports/${stage}_${scene}_slew.txt] slew_count slew_worst
        puts $summary [format "%-11s %9.3f %9.3f %6d %9.3f %9.3f %6d %6d %9.3f" $scene \
            $setup_worst $setup_total $setup_count $hold_worst $hold_total $hold_count $slew_count $slew_worst]
    }
    close $summary
    puts [exec cat $reports/${stage}_summary.txt]
}
