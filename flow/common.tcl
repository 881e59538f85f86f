# ----------------------------------------------------------------------------
# common.tcl    Loading and saving shared by the layout stages
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads

proc read_timing_views {} {
    foreach lib [list $::slow_lib {*}$::sram_slow_libs] {
        read_liberty $lib
    }
}

proc read_stage {name} {
    read_timing_views
    read_db $::build_dir/$name.odb
    read_constraints
}

proc read_constraints {} {
    read_sdc $::project_root/constraints/func.sdc
    source $::platform_dir/setRC.tcl
}

proc write_stage {name} {
    write_db  $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

# Supply nets of the cells and of the SRAMs' array and periphery
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}
