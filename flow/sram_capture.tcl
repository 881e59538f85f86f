# ----------------------------------------------------------------------------
# sram_capture.tcl    SRAM read capture flip-flops held at their pins
# ----------------------------------------------------------------------------

# Every flip-flop whose D pin a data output of a listed unit's SRAM drives
# directly is moved to that pin, just outside the macro's halo on the pin's side, legalized
# with the rest, and held there (FIRM) for the later stages. Left to the
# placer, some of them landed on the far side of their macro, and the read
# data then crossed it behind a repeater chain.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set captured {}

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    if {[lindex [split [$macro getName] .] 0] ni $sram_capture_units} continue
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![string match {[AB]_DOUT*} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found} { error "no shape for [$macro getName]/[[$iterm getMTerm] getName]" }
        foreach load [$net getITerms] {
            set flop [$load getInst]
            if {[[$load getMTerm] getName] ne "D" || ![string match *dfrbp* [[$flop getMaster] getName]]} continue
            set width [[$flop getMaster] getWidth]
            set x [expr {$pin_x - $width / 2}]
            if {abs($pin_y - [$box yMax]) < abs($pin_y - [$box yMin])} {
                set y [expr {[$box yMax] + round(($macro_halo + 1.0) * $dbu)}]
            } else {
                set y [expr {[$box yMin] - round(($macro_halo + 1.0) * $dbu) - [[$flop getMaster] getHeight]}]
            }
            $flop setLocation $x $y
            $flop setPlacementStatus PLACED
            lappend captured $flop
        }
    }
}
if {![llength $captured]} { error "no SRAM read capture flip-flop found" }

detailed_placement
foreach flop $captured {
    $flop setPlacementStatus FIRM
}
puts "SRAM read capture flip-flops held at their pins: [llength $captured]"
