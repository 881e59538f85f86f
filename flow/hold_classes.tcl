# ----------------------------------------------------------------------------
# hold_classes.tcl    Hold endpoints by class, corner and mode
# ----------------------------------------------------------------------------

# Classes of hold endpoints, each with the margin that hold repair adds to
# it (the Isaba-XCS Specification, section 10.6)
#   sram_input  data, address and enable pins of the SRAM macros
#   scan_shift  scan data inputs of the scan flip-flops, timed in shift
#   port        paths from an input port or to an output port
#   register    every other register to register path
proc hold_class {path} {
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    set end_name [get_full_name $end]
    if {[get_property $end is_port] || [get_property $start is_port]} { return port }
    set cell [get_cells -of_objects $end]
    if {[get_property [get_lib_cells -of_objects $cell] is_memory]
        || [string match RM_IHPSG13_* [get_property $cell ref_name]]} {
        return sram_input
    }
    if {[string match */SCD $end_name]} { return scan_shift }
    return register
}

# Endpoints whose hold slack is under the threshold, counted by class in
# each scene, with the worst slack of each
proc report_hold_classes {file {threshold 0.1}} {
    set out [open $file w]
    puts $out [format "%-11s %-11s %7s %7s %9s" scene class under neg worst]
    foreach scene $::scene_names {
        set paths [find_timing_paths -scenes $scene -path_delay min \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max $threshold]
        set counts {}
        foreach class {sram_input scan_shift port register} {
            dict set counts $class [list 0 0 1e30]
        }
        foreach path $paths {
            set class [hold_class $path]
            set slack [get_property $path slack]
            lassign [dict get $counts $class] under negative worst
            incr under
            if {$slack < 0} { incr negative }
            dict set counts $class [list $under $negative [expr {min($worst, $slack)}]]
        }
        dict for {class entry} $counts {
            lassign $entry under negative worst
            if {$under == 0} { set worst "-" } else { set worst [format %.3f $worst] }
            puts $out [format "%-11s %-11s %7d %7d %9s" $scene $class $under $negative $worst]
        }
    }
    close $out
}

# Margins by class: repair aims at the register margin everywhere, and
# each other class gets the rest as hold uncertainty at its capturing clock
# pins, for this session only. The constraints' own hold uncertainty is
# 0.040 ns, and a pin's uncertainty takes its place.
set sdc_hold_uncertainty 0.040

proc set_hold_margins {margins} {
    set base [dict get $margins register]
    set sram_pins [get_pins {*.u_macro/A_CLK *.u_macro/B_CLK}]
    set scan_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend scan_pins [$inst getName]/CLK
        }
    }
    foreach mode {func shift} {
        set_mode $mode
        set extra [expr {[dict get $margins sram_input] - $base}]
        if {$extra > 0} {
            set_clock_uncertainty -hold [expr {$::sdc_hold_uncertainty + $extra}] $sram_pins
        }
        set extra [expr {[dict get $margins scan_shift] - $base}]
        if {$mode eq "shift" && $extra > 0} {
            set_clock_uncertainty -hold [expr {$::sdc_hold_uncertainty + $extra}] [get_pins $scan_pins]
        }
    }
    set_mode func
    return $base
}

proc clear_hold_margins {} {
    set sram_pins [get_pins {*.u_macro/A_CLK *.u_macro/B_CLK}]
    set scan_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend scan_pins [$inst getName]/CLK
        }
    }
    foreach mode {func shift} {
        set_mode $mode
        unset_clock_uncertainty -hold $sram_pins
        if {$mode eq "shift"} { unset_clock_uncertainty -hold [get_pins $scan_pins] }
    }
    set_mode func
}
