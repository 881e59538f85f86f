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
    read_sdc $::sdc_dir/func.sdc
    source $::platform_dir/setRC.tcl
    set_cut_resistances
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

# Resistance of each cut layer in the technology LEF
proc lef_cut_resistances {lef} {
    set values {}
    set layer ""
    set handle [open $lef]
    while {[gets $handle line] >= 0} {
        set words [regexp -inline -all {[^\s;]+} [lindex [split $line #] 0]]
        switch -- [lindex $words 0] {
            LAYER {
                if {$layer eq "" && ![string match *\;* $line]} {
                    set layer [lindex $words 1]
                    set type ""
                }
            }
            TYPE {
                if {$layer ne ""} { set type [lindex $words 1] }
            }
            RESISTANCE {
                if {$layer ne "" && $type eq "CUT"} { dict set values $layer [lindex $words 1] }
            }
            END {
                if {[lindex $words 1] eq $layer} { set layer "" }
            }
        }
    }
    close $handle
    return $values
}

# The platform's wire values give every cut of Via1 to Via4 2 ohms, a tenth
# of the technology LEF's figures, and extraction takes cut resistance from
# the database. Sign-off reads the LEF's, so they are set for estimates and
# extraction alike.
proc set_cut_resistances {} {
    set cuts [lef_cut_resistances $::tech_lef]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "CUT"} continue
        if {![dict exists $cuts [$layer getName]]} {
            error "no resistance for cut layer [$layer getName] in $::tech_lef"
        }
        set ohms [dict get $cuts [$layer getName]]
        $layer setResistance $ohms
        set_layer_rc -via [$layer getName] -resistance [expr {$ohms / 1000.0}]
    }
}
