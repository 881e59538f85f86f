# ----------------------------------------------------------------------------
# handoff.tcl    Timing view of one corner, abstract, SDC and pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set corner  $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)

# Inputs of the base revision unless the environment names others
proc handoff_input {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}
set database   [handoff_input HANDOFF_DB $build_dir/6_final.odb]
set netlist    [handoff_input HANDOFF_NETLIST $build_dir/6_final.v]
set slow_spef  [handoff_input HANDOFF_SPEF_SLOW $build_dir/6_final.spef]
set fast_spef  [handoff_input HANDOFF_SPEF_FAST $build_dir/6_final.spef]
set sdc_dir    [handoff_input HANDOFF_SDC_DIR $project_root/constraints]

# One corner a session: with both loaded, the fast view took the slow
# corner's clock-to-output and hid hold misses at the chip level.
if {$corner eq "slow"} {
    set views [list $slow_lib {*}$sram_slow_libs]
} else {
    set views [list $fast_lib {*}$sram_fast_libs]
}
foreach lib $views { read_liberty $lib }
read_db $database

# The model is written from constraints without the driving cell, which
# would otherwise be counted into every arc from an input.
set clock_tree_built 1
read_sdc $handoff/func_model.sdc
set_propagated_clock [all_clocks]
read_spef [set ${corner}_spef]

write_timing_model -library_name isaba_xcs_$corner -cell_name isaba_xcs $handoff/isaba_xcs_$corner.lib

if {$corner ne "slow"} {
    exit
}

# ----------------------------------------------------------------------------
# Views written once
# ----------------------------------------------------------------------------

write_abstract_lef $handoff/isaba_xcs_raw.lef
file copy -force $netlist $handoff/isaba_xcs.v
file copy -force $slow_spef $handoff/isaba_xcs_slow.spef
file copy -force $fast_spef $handoff/isaba_xcs_fast.spef

foreach mode {func shift} {
    read_sdc -mode $mode $sdc_dir/$mode.sdc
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
            } elseif {[$box getTechLayer] ne "" && [[$box getTechLayer] getDirection] eq "HORIZONTAL"} {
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
