# ----------------------------------------------------------------------------
# handoff.tcl    Hand-off views of one revision, a step a session
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set step     $::env(HANDOFF_STEP)
set handoff  $::env(HANDOFF_DIR)
set work     $::env(HANDOFF_WORK)
set database $::env(HANDOFF_DB)
set sdc_dir  [file normalize $::env(HANDOFF_SDC_DIR)]

# Copies of the constraints keep the folder names below the project's root,
# so that one file may source another by a relative path.
proc model_sdc {mode} {
    set relative [string range $::sdc_dir [string length $::project_root/] end]
    file join $::work model $relative $mode.sdc
}

proc corner_views {corner} {
    if {$corner eq "slow"} {
        return [list $::slow_lib {*}$::sram_slow_libs]
    }
    list $::fast_lib {*}$::sram_fast_libs
}

# ----------------------------------------------------------------------------
# Parasitics and model constraints
# ----------------------------------------------------------------------------

# A set_driving_cell command spread over several lines is dropped whole.
proc copy_without_driving_cell {source target} {
    file mkdir [file dirname $target]
    set in  [open $source]
    set out [open $target w]
    set command ""
    set dropped 0
    while {[gets $in line] >= 0} {
        append command $line \n
        if {![info complete $command] || [string index $line end] eq "\\"} continue
        if {[regexp {^\s*set_driving_cell\M} $command]} {
            incr dropped
        } else {
            puts -nonewline $out $command
        }
        set command ""
    }
    puts -nonewline $out $command
    close $in
    close $out
    return $dropped
}

if {$step eq "parasitics"} {
    read_db $database

    set_cut_resistances

    # The flow's rules hold one nominal model, the only one that
    # define_process_corner can choose.
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef $work/nominal.spef

    # RC corners: maximum at slow, minimum at fast. On this layout the kit's
    # maximum and minimum rule sets give 11.5% more and 11.4% less
    # capacitance than its nominal set, and sign-off times the corners at 12%
    # either way. Capacitance is scaled by the unit line, so that ground and
    # coupling values move alike, and resistance stays nominal.
    set handle [open $work/nominal.spef]
    set nominal [read $handle]
    close $handle
    foreach {corner scale} {slow 1.12 fast 0.88} {
        if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" text]} {
            error "no line *C_UNIT 1 PF in $work/nominal.spef"
        }
        set handle [open $handoff/isaba_xcs_$corner.spef w]
        puts -nonewline $handle $text
        close $handle
        puts "parasitics: $corner corner, capacitance times $scale"
    }

    # The model is written from constraints without the driving cell, which
    # would otherwise be counted into every arc from an input.
    foreach folder [lsort -unique [list $project_root/constraints $sdc_dir]] {
        foreach source [glob -directory $folder *.sdc] {
            set relative [string range $source [string length $project_root/] end]
            set dropped [copy_without_driving_cell $source [file join $work model $relative]]
            puts "model constraints: $relative, $dropped set_driving_cell dropped"
        }
    }
    exit
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

# One corner a session: with both loaded, the fast view takes the slow
# corner's clock-to-output and hides hold misses at the chip level.
if {$step in {slow fast}} {
    foreach lib [corner_views $step] { read_liberty $lib }
    read_db $database

    # The port budgets count from the mean clock arrival, which the
    # constraints take from the extracted tree. The SPEF is read again after
    # them, because the loads that they set reach no net read before.
    set spef $handoff/isaba_xcs_$step.spef
    read_spef $spef
    set clock_tree_built 1
    read_sdc [model_sdc func]
    set_propagated_clock [all_clocks]
    read_spef $spef

    report_clock_latency -digits 3
    write_timing_model -library_name isaba_xcs_$step -cell_name isaba_xcs $handoff/isaba_xcs_$step.lib

    # Paths that the block's own timing has at each port, for the check of
    # the model's arcs
    set out [open $work/ports_$step.txt w]
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        if {$direction ni {input output}} continue
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        set counts {}
        foreach delay {max min} {
            lappend counts [llength [find_timing_paths $side $port -path_delay $delay]]
        }
        puts $out [join [list [get_full_name $port] $direction {*}$counts]]
    }
    close $out
    exit
}

if {$step ne "views"} {
    error "unknown hand-off step $step"
}

# ----------------------------------------------------------------------------
# Abstract, netlist, constraints and pins
# ----------------------------------------------------------------------------

# Reference pins of the port budgets are chosen at the slow corner.
foreach lib [corner_views slow] { read_liberty $lib }
read_db $database
read_spef $handoff/isaba_xcs_slow.spef

write_abstract_lef $work/isaba_xcs_raw.lef
file copy -force $::env(HANDOFF_NETLIST) $handoff/isaba_xcs.v

set clock_tree_built 1
foreach mode {func shift} {
    read_sdc -mode $mode $sdc_dir/$mode.sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
    write_sdc -mode $mode $handoff/isaba_xcs_$mode.sdc
}

# Pin order: edge, position along it, layer and name
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDefUnits]
set pins  {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set layer [[$box getTechLayer] getName]
            if {$x < 1.0} {
                set edge west
                set along $y
            } elseif {$y > [$die yMax] / double($dbu) - 1.0} {
                set edge north
                set along $x
            } elseif {abs($x - [$die xMax] / double($dbu)) < 1.0} {
                set edge east
                set along $y
            } elseif {$y < 1.0} {
                set edge south
                set along $x
            } elseif {[[$box getTechLayer] getDirection] eq "HORIZONTAL"} {
                set edge notch_side
                set along $y
            } else {
                set edge notch_top
                set along $x
            }
            lappend pins [list $edge $along $layer [$bterm getName] $x $y]
        }
    }
}
set out [open $handoff/isaba_xcs.pins w]
puts $out [format "%-11s %-10s %10s %10s  %s" edge layer x_um y_um pin]
foreach pin [lsort -index 0 [lsort -real -index 1 $pins]] {
    lassign $pin edge along layer name x y
    puts $out [format "%-11s %-10s %10.3f %10.3f  %s" $edge $layer $x $y $name]
}
close $out
