# ----------------------------------------------------------------------------
# clock_checks.tcl    Clock pin slew, skew and insertion delay
# ----------------------------------------------------------------------------

# Arguments by environment: CHECK_DB, CHECK_SPEF, CHECK_CORNER (slow or
# fast), CHECK_MODE (func or shift) and CHECK_OUT, the report file.
source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(CHECK_CORNER)
set mode   $::env(CHECK_MODE)
set slew_limit 0.8

# Targets of the Isaba-XCS Specification, section 10.5: insertion delay at
# every flip-flop, clock gate and SRAM clock pin, and skew among the
# flip-flops, both at the slow corner, and the SRAM clock pins' lead on the
# flip-flops' mean as the tree builds it, within 0.2 ns.
set insertion_limit {core_clk 1.8 fab_clk 1.2 ring_clk 1.2}
set skew_limit 0.2
set sram_lead {core_clk 0.6 fab_clk 0.5}
set sram_lead_window 0.2

# A layout with its own lead targets sets them in its settings
if {[info exists clock_sram_lead]} {
    set sram_lead $clock_sram_lead
}

if {$corner eq "slow"} {
    set views [list $slow_lib {*}$sram_slow_libs]
} elseif {$corner eq "fast"} {
    set views [list $fast_lib {*}$sram_fast_libs]
} else {
    error "unknown corner $corner"
}
foreach lib $views { read_liberty $lib }
read_db $::env(CHECK_DB)
set clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]
if {![file exists $::env(CHECK_SPEF)]} { error "no parasitics at $::env(CHECK_SPEF)" }
read_spef $::env(CHECK_SPEF)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# Storage cells and macros end the walk; every other cell passes the clock
# on, whether buffer, inverter, gate or multiplexer.
proc is_sink {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    regexp {^sg13g2_(s?dfr|dll|dlh|sdfb|dfrbp)} [$master getName]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Pins of the tree: driver and load pins of every net reached from the port
proc tree_pins {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} { error "no port $port" }
    set nets [list [$bterm getNet]]
    set seen_nets {}
    set pins {}
    set sinks {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen_nets [$net getName]]} continue
        dict set seen_nets [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set inst [$iterm getInst]
            lappend pins [pin_name $iterm]
            if {[$iterm isOutputSignal]} continue
            if {[is_sink $inst]} {
                lappend sinks [pin_name $iterm]
                continue
            }
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                lappend nets [$out getNet]
            }
        }
    }
    list [lsort -unique $pins] [lsort -unique $sinks]
}

proc worst_slew {name} {
    set pin [get_pins $name]
    set worst 0.0
    foreach edge {rise fall} {
        set value [get_property $pin slew_max_$edge]
        if {$value eq "" || $value eq "INF"} { error "no slew at $name" }
        set worst [expr {max($worst, $value)}]
    }
    return $worst
}

proc latency {name} {
    set pin [get_pins $name]
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} { error "no arrival at $name" }
    return $value
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set out [open $::env(CHECK_OUT) w]
set failures 0
foreach {clock port} {core_clk core_clk fab_clk fab_clk ring_clk ring_clk} {
    lassign [tree_pins $port] pins sinks
    if {[llength $sinks] < 10} { error "clock $clock reaches only [llength $sinks] sinks" }
    set gate_pins {}
    foreach name $pins {
        if {[string match */CLK $name] && [string match *slgcp* [[[$block findInst [file dirname $name]] getMaster] getName]]} {
            lappend gate_pins $name
        }
    }

    set worst_pin ""
    set worst 0.0
    set over 0
    foreach name $pins {
        set slew [worst_slew $name]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
        if {$slew > $slew_limit} {
            incr over
            puts $out [format "over  %-8s %-6s %-5s slew %.3f ns  %s" $clock $corner $mode $slew $name]
        }
    }
    set failures [expr {$failures + $over}]

    # Insertion delay at the sinks, macros apart
    set register_latency {}
    set macro_latency {}
    foreach name $sinks {
        set inst [$block findInst [file dirname $name]]
        set value [latency $name]
        if {[[$inst getMaster] isBlock]} {
            lappend macro_latency $value
        } else {
            lappend register_latency $value
        }
    }
    set low  [tcl::mathfunc::min {*}$register_latency]
    set high [tcl::mathfunc::max {*}$register_latency]
    set mean [expr {[tcl::mathop::+ {*}$register_latency] / [llength $register_latency]}]
    puts $out [format "slew     %-8s %-6s %-5s pins %5d  worst %.3f ns at %s  over %d" \
        $clock $corner $mode [llength $pins] $worst $worst_pin $over]
    puts $out [format "latency  %-8s %-6s %-5s registers %5d  %.3f to %.3f ns  skew %.3f ns" \
        $clock $corner $mode [llength $register_latency] $low $high [expr {$high - $low}]]

    # Insertion delay at flip-flops, gates and macros, and skew at the slow corner
    set latest $high
    set gate_latency [lmap name $gate_pins { latency $name }]
    if {[llength $gate_latency]} {
        puts $out [format "latency  %-8s %-6s %-5s gates     %5d  %.3f to %.3f ns" $clock $corner $mode \
            [llength $gate_latency] [tcl::mathfunc::min {*}$gate_latency] [tcl::mathfunc::max {*}$gate_latency]]
        set latest [expr {max($latest, [tcl::mathfunc::max {*}$gate_latency])}]
    }
    if {[llength $macro_latency]} {
        set macro_low  [tcl::mathfunc::min {*}$macro_latency]
        set macro_high [tcl::mathfunc::max {*}$macro_latency]
        set lead [expr {$mean - ($macro_low + $macro_high) / 2}]
        puts $out [format "latency  %-8s %-6s %-5s macros    %5d  %.3f to %.3f ns  lead on the register mean %.3f ns" \
            $clock $corner $mode [llength $macro_latency] $macro_low $macro_high $lead]
        set latest [expr {max($latest, $macro_high)}]
        if {$corner eq "slow" && abs($lead - [dict get $sram_lead $clock]) > $sram_lead_window} {
            puts $out [format "over  %-8s %-6s %-5s SRAM lead %.3f ns, built for %.2f ns" $clock $corner $mode $lead [dict get $sram_lead $clock]]
            incr failures
        }
    }
    if {$latest > [dict get $insertion_limit $clock]} {
        puts $out [format "over  %-8s %-6s %-5s insertion delay %.3f ns, limit %.1f ns" $clock $corner $mode $latest [dict get $insertion_limit $clock]]
        incr failures
    }
    if {$corner eq "slow" && $high - $low > $skew_limit} {
        puts $out [format "over  %-8s %-6s %-5s skew %.3f ns, limit %.1f ns" $clock $corner $mode [expr {$high - $low}] $skew_limit]
        incr failures
    }
}
puts $out "clock failures: $failures"
close $out
if {$failures} {
    error "$failures clock failures at $corner $mode"
}
