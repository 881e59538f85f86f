# ----------------------------------------------------------------------------
# scan_stitch.tcl    Scan chains stitched by placed location
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set scan_masters [dict values $scan_flop]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        set iterm ""
        foreach pin {CLK A} {
            set found [$cell findITerm $pin]
            if {$found ne "NULL"} { set iterm $found; break }
        }
        if {$iterm eq ""} { return "" }
    }
    return ""
}

proc output_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        [$inst findITerm $pin] connect $net
    }
    return $net
}

# Removes a net that nothing reads, with the cells that only drove it
proc prune_net {net} {
    if {[$net isSpecial] || [llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        foreach pin [$cell getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
        }
        odb::dbInst_destroy $cell
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { prune_net $input }
}

# ----------------------------------------------------------------------------
# Flip-flops by clock
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $scan_chains $clock]} {
        error "scan flip-flop [$inst getName] is clocked from '$clock', which has no chain"
    }
    dict lappend flops $clock $inst
}

# A synchronizer's first stage is followed in its chain by its own second
# stage, so that its output still drives only that stage and no chain ends
# on it.
proc chain_units {insts} {
    set second {}
    set followers {}
    foreach inst $insts {
        if {![regexp $::sync_first_stage [$inst getName]]} continue
        set q [[$inst findITerm Q] getNet]
        set next ""
        if {$q ne "NULL"} {
            foreach iterm [$q getITerms] {
                if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] getName] in $::scan_masters} {
                    set next [$iterm getInst]
                }
            }
        }
        if {$next eq ""} { error "synchronizer stage [$inst getName] drives no second stage" }
        dict set followers [$inst getName] $next
        dict set second [$next getName] 1
    }
    set units {}
    foreach inst $insts {
        if {[dict exists $second [$inst getName]]} continue
        set unit [list $inst]
        if {[dict exists $followers [$inst getName]]} { lappend unit [dict get $followers [$inst getName]] }
        lappend units $unit
    }
    return $units
}

# Serpentine order over bands of rows, alternating direction
set band_height [expr {50 * [$block getDefUnits]}]
proc serpentine {units} {
    set keyed {}
    foreach unit $units {
        lassign [[lindex $unit 0] getLocation] x y
        set band [expr {$y / $::band_height}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $unit]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set out_gate_master   [[ord::get_db] findMaster sg13g2_and2_1]
set out_buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$out_gate_master eq "NULL" || $out_buffer_master eq "NULL" || $scan_enable eq "NULL"} {
    error "no AND cell, buffer or scan_en net for the scan outputs"
}

set chain 0
dict for {clock count} $scan_chains {
    if {![dict exists $flops $clock]} { error "no scan flip-flop on $clock" }
    set units [serpentine [chain_units [dict get $flops $clock]]]
    set total [llength [concat {*}$units]]

    set start 0
    for {set part 0} {$part < $count} {incr part} {
        set target [expr {round(double($total) * ($part + 1) / $count)}]
        set members {}
        while {$start < [llength $units] && [llength $members] < $target - round(double($total) * $part / $count)} {
            lappend members {*}[lindex $units $start]
            incr start
        }

        set scan_in  [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "chain $chain has no scan port" }

        set previous [$scan_in getNet]
        if {$previous eq "NULL"} { error "scan_in\[$chain\] has no net" }
        foreach inst $members {
            [$inst findITerm SCD] connect $previous
            set previous [output_net $inst Q]
        }
        if {[regexp $sync_first_stage [[lindex $members end] getName]]} {
            error "chain $chain ends on a synchronizer's first stage"
        }

        # The port leaves its tie cell for the chain's last output, gated by
        # scan_en. The RTL ties scan_out low, and the bench holds it low in
        # functional operation, where the last flip-flop would toggle it.
        set old [$scan_out getNet]
        $scan_out disconnect
        set gate [odb::dbInst_create $block $out_gate_master "scan_out_gate_$chain"]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect $scan_enable
        set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
        [$gate findITerm X] connect $gated
        set last_box [[lindex $members end] getBBox]
        $gate setLocation [$last_box xMin] [$last_box yMin]
        $gate setPlacementStatus PLACED

        # The port buffer is placed here, because port buffering leaves out
        # outputs that are constant in functional mode, as these are.
        set buffer [odb::dbInst_create $block $out_buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $gated
        set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
        [$buffer findITerm X] connect $port_net
        $scan_out connect $port_net
        $buffer setLocation [$last_box xMin] [$last_box yMin]
        $buffer setPlacementStatus PLACED
        if {$old ne "NULL"} { prune_net $old }

        puts [format "scan: chain %d on %s, %d flip-flops" $chain $clock [llength $members]]
        incr chain
    }
}

# Supplies of the scan output gates
connect_supplies
