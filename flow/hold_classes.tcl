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
# pins, for this session only. The constraints' own hold uncertainty
# (hold_uncertainty in settings.tcl) is replaced by a pin's own.
set sdc_hold_uncertainty $::hold_uncertainty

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

# Endpoints that hold repair padded, found by walking from each hold cell
# (named hold<N>) through further hold cells to the pins that they feed,
# counted by class and by the scene with the least hold slack there
proc report_hold_repairs {file} {
    set block [ord::get_db_block]
    set hold_cells {}
    foreach inst [$block getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} { dict set hold_cells [$inst getName] $inst }
    }
    set endpoints {}
    dict for {name inst} $hold_cells {
        set driver [[$inst findITerm A] getNet]
        set source [lindex [lmap iterm [$driver getITerms] {
            if {![$iterm isOutputSignal]} continue
            set iterm
        }] 0]
        if {$source ne "" && [dict exists $hold_cells [[$source getInst] getName]]} continue
        set from_port [expr {$source eq "" && [llength [$driver getBTerms]] > 0}]
        set nets [list [[$inst findITerm X] getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach bterm [$net getBTerms] {
                dict set endpoints [$bterm getName] port
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                if {[dict exists $hold_cells [$load getName]]} {
                    lappend nets [[$load findITerm X] getNet]
                    continue
                }
                set pin "[$load getName]/[[$iterm getMTerm] getName]"
                if {$from_port} {
                    set class port
                } elseif {[[$load getMaster] isBlock]} {
                    set class sram_input
                } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
                    set class scan_shift
                } else {
                    set class register
                }
                dict set endpoints $pin $class
            }
        }
    }

    set counts {}
    dict for {pin class} $endpoints {
        set worst_scene ""
        set worst 1e30
        if {[string first / $pin] < 0} {
            set object [get_ports -quiet $pin]
        } else {
            set object [get_pins -quiet $pin]
        }
        if {$object eq ""} { error "hold repair ends at $pin, which the timer does not know" }
        foreach scene $::scene_names {
            set paths [find_timing_paths -scenes $scene -path_delay min -to $object -group_path_count 1]
            foreach path $paths {
                set slack [get_property $path slack]
                if {$slack < $worst} {
                    set worst $slack
                    set worst_scene $scene
                }
            }
        }
        # A chain that ends on a buffer's input has no check of its own there
        if {$worst_scene eq ""} { set worst_scene buffer }
        dict incr counts "$class $worst_scene"
    }

    set out [open $file w]
    puts $out "hold cells: [dict size $hold_cells]"
    puts $out "padded endpoints: [dict size $endpoints]"
    puts $out [format "%-11s %-11s %7s" class scene endpoints]
    foreach key [lsort [dict keys $counts]] {
        lassign $key class scene
        puts $out [format "%-11s %-11s %7d" $class $scene [dict get $counts $key]]
    }
    close $out
}
