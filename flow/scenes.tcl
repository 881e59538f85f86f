# ----------------------------------------------------------------------------
# scenes.tcl    Both corners and both modes for the later stages
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set slow_views [list $slow_lib {*}$sram_slow_libs]
set fast_views [list $fast_lib {*}$sram_fast_libs]

# Scenes slow and fast time the functional mode, and the shift scenes time
# scan shift with the same libraries.
set scene_names {slow fast shift_slow shift_fast}

proc read_scenes {name} {
    define_corners slow fast
    foreach lib $::slow_views { read_liberty -corner slow $lib }
    foreach lib $::fast_views { read_liberty -corner fast $lib }
    read_db $::build_dir/$name.odb
    read_modes
}

proc read_modes {} {
    read_sdc -mode func  $::sdc_dir/func.sdc
    read_sdc -mode shift $::sdc_dir/shift.sdc
    define_scene shift_slow -mode shift -liberty $::slow_views
    define_scene shift_fast -mode shift -liberty $::fast_views
    set_mode func
    source $::platform_dir/setRC.tcl
    set_cut_resistances
}

# Both modes again, once the tree gives the clocks their latency
proc read_modes_propagated {} {
    set ::clock_tree_built 1
    foreach mode {func shift} {
        set_mode $mode
        read_sdc $::sdc_dir/$mode.sdc
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

# Worst setup and hold path of each scene
proc report_scenes {stage} {
    set reports $::build_dir/reports
    file mkdir $reports
    set summary [open $reports/${stage}_slack.txt w]
    foreach scene $::scene_names {
        foreach side {max min} {
            set paths [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1]
            set worst 1e30
            foreach path $paths {
                set worst [expr {min($worst, [$path slack])}]
            }
            puts $summary [format "%-11s %-3s %9.3f" $scene $side [sta::time_sta_ui $worst]]
        }
    }
    close $summary
    foreach scene $::scene_names {
        report_checks -scenes $scene -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > $reports/${stage}_${scene}_setup.txt
        report_checks -scenes $scene -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > $reports/${stage}_${scene}_hold.txt
    }
    report_tns -digits 3 > $reports/${stage}_tns.txt
    report_tns -min -digits 3 >> $reports/${stage}_tns.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.txt
    report_design_area > $reports/${stage}_area.txt
}

# Latency and skew of each clock at each corner
proc report_clock_tree {stage} {
    set reports $::build_dir/reports
    foreach scene {slow fast} {
        report_clock_latency -scenes $scene -digits 3 > $reports/${stage}_${scene}_latency.txt
        report_clock_skew -scenes $scene -digits 3 > $reports/${stage}_${scene}_skew.txt
    }
}
