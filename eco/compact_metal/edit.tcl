# ----------------------------------------------------------------------------
# edit.tcl    Metal-only ECO of the compact derivative
# ----------------------------------------------------------------------------

# Arguments by environment: CM_BASE (the derivative's routed database) and
# CM_OUT, the output folder. The fifth patch is made from spare cells and
# tie cells already placed. No cell is added, removed, moved or resized.
# Nets keep their wires: the router adds branches to new pins on Metal2 and
# Metal3 and takes off only the branch of a pin that leaves a net.
source [file join [file dirname [info script]] .. scenes.tcl]

set out     $::env(CM_OUT)
set reports $out/reports
file mkdir $reports

read_timing_scenes $::env(CM_BASE)
set block [ord::get_db_block]

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}

set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
}
set base_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set base_nets [$net getName] [net_pins $net]
}

# ----------------------------------------------------------------------------
# Netlist lookups
# ----------------------------------------------------------------------------

set plain_names [dict create]
foreach inst [$block getInsts] {
    dict set plain_names [string map {\\ ""} [$inst getName]] $inst
}
proc cell {name} {
    if {![dict exists $::plain_names $name]} { error "no instance $name" }
    dict get $::plain_names $name
}
proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} { error "no pin $name on [$inst getName]" }
    return $iterm
}
proc pin_net {inst name} {
    set net [[pin $inst $name] getNet]
    if {$net eq "NULL"} { error "pin [$inst getName]/$name is not connected" }
    return $net
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    error "no output on [$inst getName]"
}
proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} && [[$iterm getMTerm] getIoType] eq "INPUT"} {
            lappend pins $iterm
        }
    }
    return $pins
}
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return [$iterm getInst] }
    }
    error "net [$net getName] has no driver"
}
proc move_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}
proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} { error "net $name exists" }
    odb::dbNet_create $::block $name
}

# Input nets of a net's driver
proc driver_inputs {net} {
    set nets {}
    foreach iterm [input_pins [driver $net]] { lappend nets [$iterm getNet] }
    return $nets
}

# Nets of a net's fan-in cone, to a depth of cells
proc cone {net depth} {
    set nets [list $net]
    set front [list $net]
    for {set level 0} {$level < $depth} {incr level} {
        set next_front {}
        foreach item $front {
            if {[catch {driver $item} inst] || [[$inst getMaster] isSequential]} continue
            foreach iterm [input_pins $inst] {
                set input [$iterm getNet]
                if {$input ne "NULL" && $input ni $nets} {
                    lappend nets $input
                    lappend next_front $input
                }
            }
        }
        set front $next_front
    }
    return $nets
}

# Back through buffers and inverters: the source net and the count of
# inversions on the way
proc source_of {net} {
    set inversions 0
    while {![catch {driver $net} inst] && [regexp {^sg13g2_(buf|dlygate|inv)_} [[$inst getMaster] getName] -> kind]} {
        if {$kind eq "inv"} { incr inversions }
        set net [[lindex [input_pins $inst] 0] getNet]
    }
    list $net $inversions
}

# Whether a net has wire or vias from Via3 up
proc high_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        set via [$decoder getTechVia]
        if {$layer ne "NULL" && [$layer getName] ni {Metal1 Metal2 Metal3}} { return 1 }
        if {$via ne "NULL" && ![regexp {^Via[12]_} [$via getName]]} { return 1 }
    }
    return 0
}

# Whether a net can take one more load within the fanout limit
proc has_room {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} { incr loads }
    }
    expr {$loads < $::spare_tie_fanout}
}

# Nearest of some nets to a cell, by their nearest pin, among those
# without wire above Metal3 and with room for a load
proc nearest_low {nets inst what} {
    lassign [centre $inst] x y
    set best {}
    set best_distance {}
    foreach net [lsort -unique $nets] {
        if {[high_wire $net] || ![has_room $net]} continue
        set distance {}
        foreach iterm [$net getITerms] {
            lassign [centre [$iterm getInst]] cx cy
            set reach [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$distance eq {} || $reach < $distance} { set distance $reach }
        }
        if {$distance eq {}} continue
        if {$best eq {} || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq {}} { error "no $what without wire above Metal3 and with room" }
    puts [format "%s %s, a pin %.1f um from %s" $what [$best getName] [expr {$best_distance / 1000.0}] [$inst getName]]
    return $best
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# A spare is free while every input is still on its group's tie-low net.
# Groups are avoided where the router reached their cells only by moving a
# wire of a net outside the change from Via3 up, which then could not take
# its old wire back.
set avoided_groups {spare_03}
set used_spares {}
set left_gates {}
proc spare_free {inst} {
    if {[$inst getName] in $::used_spares || [group_of $inst] in $::avoided_groups} { return 0 }
    foreach iterm [input_pins $inst] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} { return 0 }
    }
    return 1
}

# Nearest free spare of a master to a point, or the named group's
proc take_spare {master x y {group {}} {tell 1}} {
    set best {}
    set best_distance {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {![string match spare_* [$inst getName]] || ![spare_free $inst]} continue
        if {$group ne {} && ![string match ${group}_* [$inst getName]]} continue
        lassign [centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq {}} { error "no free spare $master $group" }
    lappend ::used_spares [$best getName]
    $best setDoNotTouch 0
    if {$tell} {
        puts [format "spare %-28s %-16s %7.1f um from the change" [$best getName] $master [expr {$best_distance / 1000.0}]]
    }
    return $best
}

# Group of a spare cell
proc group_of {inst} {
    return [join [lrange [split [$inst getName] _] 0 1] _]
}

# Group of the nearest free spare of a master
proc nearest_group {master x y} {
    set inst [take_spare $master $x $y {} 0]
    set ::used_spares [lrange $::used_spares 0 end-1]
    $inst setDoNotTouch 1
    group_of $inst
}

# A gate of spare cells: master, output net name, input nets in pin order
# and the point to place it near (or a group)
proc spare_gate {master output inputs x y {group {}}} {
    set inst [take_spare $master $x $y $group]
    set pins [input_pins $inst]
    if {[llength $pins] != [llength $inputs]} {
        error "$master has [llength $pins] inputs, [llength $inputs] given"
    }
    foreach iterm $pins net $inputs {
        move_pin $iterm $net
    }
    set net [new_net $output]
    [output_pin $inst] connect $net
    return $net
}

# The clock leaf of a clock nearest to a cell, among those with fewer sinks
# than the fanout limit and no wire above Metal3
proc leaf_with_room {clock inst} {
    set leaves {}
    foreach net [$::block getNets] {
        if {![string match clknet_leaf_*_${clock}_trunk* [$net getName]]} continue
        if {[llength [$net getITerms]] > $::spare_tie_fanout} continue
        lappend leaves $net
    }
    nearest_low $leaves $inst "$clock leaf"
}

# Reset nets of a unit's registers
proc reset_nets {pattern} {
    set nets {}
    foreach inst [$::block getInsts] {
        if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
        set iterm [$inst findITerm RESET_B]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

# A spare flip-flop on a clock leaf and a reset net: master, clock, reset
# net, D net, Q net name, near point and group
proc spare_register {master clock reset d q x y {group {}}} {
    set inst [take_spare $master $x $y $group]
    move_pin [pin $inst D] $d
    move_pin [pin $inst CLK] [leaf_with_room $clock $inst]
    move_pin [pin $inst RESET_B] [nearest_low $reset $inst "reset net"]
    if {$q ne {}} {
        [pin $inst Q] connect [new_net $q]
    }
    return $inst
}

# The group's tie-high, whose output is open in the spares layout
proc tie_high {group name} {
    set tie [cell ${group}_tiehi]
    set iterm [pin $tie L_HI]
    if {[$iterm getNet] ne "NULL"} { error "${group}_tiehi is in use" }
    $tie setDoNotTouch 0
    lappend ::used_spares [$tie getName]
    set net [new_net $name]
    $iterm connect $net
    return $net
}

# ----------------------------------------------------------------------------
# ID code
# ----------------------------------------------------------------------------

# The ID term is the input of the read word's next state of bit 8 that
# bit 0's next state shares through buffers and inverters and bit 9's
# lacks. It is low when the command symbol reads index 0. Its nets reach
# Metal4, so it is built again from the nets of its AND, which stay on
# Metal1 to Metal3: a NAND gives the term, an inverter its inverse. Bit 8
# is cleared by an AND with the term, bit 9 set by an OR with the inverse.
set id_bit(0) [cell {u_ring_node.read_word[0]$_DFFE_PP0P_}]
set id_bit(8) [cell {u_ring_node.read_word[8]$_DFFE_PP0P_}]
set id_bit(9) [cell {u_ring_node.read_word[9]$_DFFE_PP0P_}]
set next(0) [pin_net $id_bit(0) D]
set next(8) [pin_net $id_bit(8) D]
set next(9) [pin_net $id_bit(9) D]

set bit0_cone [cone $next(0) 3]
set bit9_cone [cone $next(9) 3]
set id_terms {}
foreach net [driver_inputs $next(8)] {
    lassign [source_of $net] source inversions
    if {$source in $bit0_cone && $source ni $bit9_cone && $inversions % 2 == 1} {
        lappend id_terms $source
    }
}
if {[llength $id_terms] != 1} { error "ID term not found: [llength $id_terms] candidates" }
set id_select [lindex $id_terms 0]

# Inputs of the ID term's NOR, each as a net that keeps below Metal4 and
# has room for a load: the input itself, the output of another inverter
# on the same net, or a spare NAND of the same inputs
proc usable_input {net x y group name} {
    if {![high_wire $net] && [has_room $net]} { return $net }
    set inst [driver $net]
    set master [[$inst getMaster] getName]
    set source [[lindex [input_pins $inst] 0] getNet]
    if {[regexp {^sg13g2_inv_} $master]} {
        foreach iterm [$source getITerms] {
            set twin [$iterm getInst]
            if {$twin eq $inst || ![regexp {^sg13g2_inv_} [[$twin getMaster] getName]]} continue
            set copy [[output_pin $twin] getNet]
            if {![high_wire $copy] && [has_room $copy]} {
                puts "[$net getName] taken as [$copy getName], the output of [$twin getName]"
                return $copy
            }
        }
    } elseif {[regexp {^sg13g2_nand([23])_} $master -> count]} {
        set inputs {}
        foreach iterm [input_pins $inst] {
            set input [$iterm getNet]
            if {[high_wire $input] || ![has_room $input]} { error "[$input getName] cannot take a load" }
            lappend inputs $input
        }
        puts "[$net getName] built again from [join [lmap input $inputs {$input getName}] {, }]"
        return [spare_gate sg13g2_nand${count}_1 $name $inputs $x $y $group]
    }
    error "no usable copy of [$net getName]"
}

set id_driver [driver $id_select]
if {![regexp {^sg13g2_nor2_} [[$id_driver getMaster] getName]]} {
    error "the ID term [$id_select getName] is not driven by a NOR2"
}
puts "ID term [$id_select getName] from [$id_driver getName]"

lassign [centre $id_bit(8)] x y
set id_group [nearest_group sg13g2_nor2_1 $x $y]
set id_inputs {}
set index 0
foreach iterm [input_pins $id_driver] {
    lappend id_inputs [usable_input [$iterm getNet] $x $y $id_group u_ring_node.id_input_$index]
    incr index
}
set id_read [spare_gate sg13g2_nor2_1 u_ring_node.id_read $id_inputs $x $y $id_group]
set id_read_n [spare_gate sg13g2_inv_1 u_ring_node.id_read_n [list $id_read] $x $y $id_group]
set bit8_next [spare_gate sg13g2_and2_1 u_ring_node.id_bit8_next [list $next(8) $id_read_n] $x $y $id_group]
move_pin [pin $id_bit(8) D] $bit8_next
set bit9_next [spare_gate sg13g2_or2_1 u_ring_node.id_bit9_next [list $next(9) $id_read] $x $y $id_group]
move_pin [pin $id_bit(9) D] $bit9_next

# ----------------------------------------------------------------------------
# Fab side shown alive after a fab reset
# ----------------------------------------------------------------------------

# fab_live rises at the first fab_clk edge after the fab reset is released
# and falls with the reset. The core takes it through its own synchronizer,
# whose second stage gives fab_down on its inverted output.
set select_register [cell {u_page_flip.page_select$_DFFE_PP0P_}]
set fab_reset [reset_nets u_page_flip.*]
lassign [centre $select_register] x y
set live_group [nearest_group sg13g2_dfrbpq_1 $x $y]
set live_one [tie_high $live_group u_page_flip.live_one]
set live [spare_register sg13g2_dfrbpq_1 fab_clk $fab_reset $live_one u_page_flip.fab_live $x $y $live_group]

set pending [cell {u_sched_ctrl.rewrite_pending$_DFFE_PP0P_}]
set pending_net [pin_net $pending Q]
set core_reset [reset_nets u_sched_ctrl.*]
lassign [centre $pending] x y
set first [spare_register sg13g2_dfrbpq_1 core_clk $core_reset [pin_net $live Q] \
    u_page_flip.u_live_sync.first_stage $x $y]
set sync_group [group_of $first]
set second [spare_register sg13g2_dfrbp_1 core_clk $core_reset [pin_net $first Q] {} $x $y $sync_group]
set fab_down [new_net u_page_flip.fab_down]
[pin $second Q_N] connect $fab_down

# ----------------------------------------------------------------------------
# Rewrite held while the fab side is down
# ----------------------------------------------------------------------------

# rewrite_go = rewrite_pending and not fab_down. The register's inverse
# starts the rewrite in IDLE through a NOR2 with not IDLE, whose input
# moves to not rewrite_go, and the prewrite in COMMIT_DRAIN through a NOR3,
# whose output is gated below. The register itself is cleared in IDLE only
# with the fab side up: the NAND of its D logic that reads it and not IDLE
# is ANDed with not (rewrite_pending and fab_down).
set pending_n {}
foreach iterm [$pending_net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_inv_} [[$inst getMaster] getName]]} { lappend pending_n [[output_pin $inst] getNet] }
}
if {[llength $pending_n] != 1} { error "rewrite_pending has [llength $pending_n] inverters" }
set pending_n [lindex $pending_n 0]

set clear_inputs [driver_inputs [pin_net $pending D]]
set hold_gate {}
foreach iterm [$pending_net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $pending || [[$iterm getMTerm] getName] eq "SCD"} continue
    if {[[output_pin $inst] getNet] in $clear_inputs && [regexp {^sg13g2_nand2_} [[$inst getMaster] getName]]} {
        lappend hold_gate $inst
    }
}
if {[llength $hold_gate] != 1} { error "rewrite_pending's clear gate not found: [llength $hold_gate] candidates" }
set hold_gate [lindex $hold_gate 0]
set clear_net [[output_pin $hold_gate] getNet]
puts "rewrite_pending's inverse [$pending_n getName], clear gate [$hold_gate getName] driving [$clear_net getName]"

set go_n [spare_gate sg13g2_or2_1 u_sched_ctrl.rewrite_go_n [list $pending_n $fab_down] $x $y $sync_group]
set starts {}
set prewrites {}
foreach iterm [$pending_n getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    if {[regexp {^sg13g2_nor2_} [[$inst getMaster] getName]]} { lappend starts $iterm }
    if {[regexp {^sg13g2_nor3_} [[$inst getMaster] getName]]} { lappend prewrites $inst }
}
if {[llength $starts] != 1 || [llength $prewrites] != 1} {
    error "rewrite starts on rewrite_pending's inverse: [llength $starts] NOR2, [llength $prewrites] NOR3"
}
foreach iterm $starts {
    puts "rewrite start in IDLE moved to rewrite_go: [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    move_pin $iterm $go_n
}
set prewrite [[output_pin [lindex $prewrites 0]] getNet]
puts "prewrite term [$prewrite getName] from [[lindex $prewrites 0] getName]"

set pending_copy [spare_gate sg13g2_inv_1 u_sched_ctrl.rewrite_pending_copy [list $pending_n] $x $y $sync_group]
set held [spare_gate sg13g2_nand2_1 u_sched_ctrl.rewrite_held_n [list $pending_copy $fab_down] $x $y $sync_group]
move_pin [output_pin $hold_gate] [new_net u_sched_ctrl.rewrite_clear_idle_n]
set clear [take_spare sg13g2_and2_1 $x $y $sync_group]
foreach iterm [input_pins $clear] net [list [[output_pin $hold_gate] getNet] $held] {
    move_pin $iterm $net
}
[output_pin $clear] connect $clear_net

# The state register loads only where its shared enable term is low. In
# IDLE with the rewrite held, the state must stay, so that term is ORed
# with IDLE and rewrite_pending and fab_down. IDLE is found from the NAND2B
# that drives the net of not IDLE, whose inputs are the decodes of the
# state's upper and lower bits.
set idle_n [[pin $hold_gate A] getNet]
if {$idle_n eq $pending_net} { set idle_n [[pin $hold_gate B] getNet] }
set idle_gate [driver $idle_n]
if {![regexp {^sg13g2_nand2b_} [[$idle_gate getMaster] getName]]} {
    error "not IDLE [$idle_n getName] is not driven by a NAND2B"
}
set upper_zero [[pin $idle_gate B] getNet]
set lower_both_n [[pin $idle_gate A_N] getNet]
set state0 [cell {u_sched_ctrl.state[0]$_DFFE_PP0P_}]
set enables {}
foreach iterm [[pin_net $state0 D] getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        foreach input [input_pins [$iterm getInst]] {
            set source [driver [$input getNet]]
            if {[regexp {^sg13g2_inv_} [[$source getMaster] getName]]} {
                set candidate [[lindex [input_pins $source] 0] getNet]
                if {[regexp {^sg13g2_nand[234]_} [[[driver $candidate] getMaster] getName]]} { lappend enables $candidate }
            }
        }
    }
}
set state_d [pin_net $state0 D]
set state_d_driver [driver $state_d]
if {[regexp {^sg13g2_inv_} [[$state_d_driver getMaster] getName]]} {
    foreach input [input_pins $state_d_driver] {
        set inner [driver [$input getNet]]
        foreach item [input_pins $inner] {
            set source [driver [$item getNet]]
            if {[regexp {^sg13g2_inv_} [[$source getMaster] getName]]} {
                set candidate [[lindex [input_pins $source] 0] getNet]
                if {[regexp {^sg13g2_nand[234]_} [[[driver $candidate] getMaster] getName]]} { lappend enables $candidate }
            }
        }
    }
}
set enables [lsort -unique $enables]
if {[llength $enables] != 1} { error "state enable term not found: [llength $enables] candidates" }
set enable_n [lindex $enables 0]
set enable_gate [driver $enable_n]
puts "not IDLE [$idle_n getName] from [$idle_gate getName], state enable term [$enable_n getName] from [$enable_gate getName]"

set upper_nonzero [spare_gate sg13g2_inv_1 u_sched_ctrl.state_upper_nonzero [list $upper_zero] $x $y $sync_group]
set idle_held [spare_gate sg13g2_nor3_1 u_sched_ctrl.idle_held [list $upper_nonzero $lower_both_n $held] $x $y $sync_group]

# The prewrite starts the rewrite and clears the register only with the fab
# side up: a spare MUX2 passes the prewrite term, or its tied input while
# fab_down is high, to the rewrite start and to the register's D logic.
# The state is held in COMMIT_DRAIN as in IDLE while the prewrite waits.
set prewrite_copy [spare_gate sg13g2_buf_2 u_sched_ctrl.prewrite_copy [list $prewrite] $x $y $sync_group]
set gate [take_spare sg13g2_mux2_1 $x $y $sync_group]
move_pin [pin $gate A0] $prewrite_copy
move_pin [pin $gate S] $fab_down
set prewrite_go [new_net u_sched_ctrl.prewrite_go]
[output_pin $gate] connect $prewrite_go
set idle_start [[output_pin [[lindex $starts 0] getInst]] getNet]
set prewrite_loads {}
foreach iterm [$prewrite getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set reads_idle_start 0
    foreach input [input_pins $inst] {
        if {[$input getNet] eq $idle_start} { set reads_idle_start 1 }
    }
    if {$inst eq [driver [pin_net $pending D]] || $reads_idle_start} {
        lappend prewrite_loads $iterm
    }
}
if {[llength $prewrite_loads] != 2} { error "prewrite loads: [llength $prewrite_loads], the rewrite start and the register's D logic expected" }
foreach iterm $prewrite_loads {
    puts "prewrite load moved to prewrite_go: [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    move_pin $iterm $prewrite_go
}
set state_held_n [spare_gate sg13g2_a21oi_1 u_sched_ctrl.state_held_n [list $prewrite_copy $fab_down $idle_held] $x $y $sync_group]

# The enable term's NAND4 drives a new net, whose inverse a spare XNOR2
# with its other input left on the tie-low gives, and a spare NAND2 of
# that and not held drives the enable term's net.
move_pin [output_pin $enable_gate] [new_net u_sched_ctrl.state_enable_raw_n]
set inverter [take_spare sg13g2_xnor2_1 $x $y $sync_group]
move_pin [pin $inverter A] [[output_pin $enable_gate] getNet]
set raw_inverse [new_net u_sched_ctrl.state_enable_raw]
[output_pin $inverter] connect $raw_inverse
set hold_nand [take_spare sg13g2_nand2_1 $x $y $sync_group]
foreach iterm [input_pins $hold_nand] net [list $raw_inverse $state_held_n] {
    move_pin $iterm $net
}
[output_pin $hold_nand] connect $enable_n

# ----------------------------------------------------------------------------
# Port A off in scan shift
# ----------------------------------------------------------------------------

# Each page macro's A_BIST_EN is tied low through a tie cell of its own. A
# spare buffer fed from the scan_en tree drives that net instead, and the
# tie cell's output is left on a net of its own. In shift port A then takes its
# BIST inputs, whose strobes and clock are tied low. The net keeps its
# wire to the macro's pin, whose one way in it holds.
# Nets of the scan_en tree through buffers and inverter pairs, each with
# its count of inversions
set shift_nets {}
set front [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $front]} {
    lassign [lindex $front 0] net inversions
    set front [lrange $front 1 end]
    if {$inversions % 2 == 0} { lappend shift_nets $net }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
            lappend front [list [[output_pin $inst] getNet] [expr {$inversions + ($kind eq "inv")}]]
        }
    }
}

# A spare buffer, or a pair of spare inverters, from one net to another
proc spare_buffer {input output x y name} {
    set buffer [take_spare sg13g2_buf_2 $x $y {} 0]
    lassign [centre $buffer] bx by
    if {abs($bx - $x) + abs($by - $y) <= 150000} {
        puts [format "spare %-28s %-16s %7.1f um from the change" [$buffer getName] sg13g2_buf_2 \
            [expr {(abs($bx - $x) + abs($by - $y)) / 1000.0}]]
        move_pin [lindex [input_pins $buffer] 0] $input
        [output_pin $buffer] connect $output
        return
    }
    set ::used_spares [lrange $::used_spares 0 end-1]
    $buffer setDoNotTouch 1
    set first [take_spare sg13g2_inv_1 $x $y]
    set second [take_spare sg13g2_inv_1 $x $y [group_of $first]]
    move_pin [lindex [input_pins $first] 0] $input
    set middle [new_net $name]
    [output_pin $first] connect $middle
    move_pin [lindex [input_pins $second] 0] $middle
    [output_pin $second] connect $output
}

foreach page {0 1 2} {
    set macro [cell u_page_${page}.u_macro]
    set bist_net [pin_net $macro A_BIST_EN]
    set tie [driver $bist_net]
    if {[[$tie getMaster] getName] ne "sg13g2_tielo" || [llength [$bist_net getITerms]] != 2} {
        error "u_page_${page} A_BIST_EN is not on a tie cell of its own"
    }
    lassign [centre $tie] x y
    set shift [nearest_low $shift_nets $tie "scan_en net"]
    move_pin [output_pin $tie] [new_net u_page_${page}.bist_tie_open]
    spare_buffer $shift $bist_net $x $y u_page_${page}.port_a_off_n
    lappend left_gates [$tie getName]
}

# ----------------------------------------------------------------------------
# What changed
# ----------------------------------------------------------------------------

foreach name $used_spares {
    set inst [$block findInst $name]
    if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
}

set changed_nets {}
set deleted_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set pins [net_pins $net]
    if {![llength $pins]} {
        lappend deleted_nets $name
        continue
    }
    if {![dict exists $base_nets $name] || [dict get $base_nets $name] ne $pins} {
        lappend changed_nets $net
    }
}
foreach name $deleted_nets {
    odb::dbNet_destroy [$block findNet $name]
}

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} { error "cell $name was added" }
    lassign [dict get $base_cells $name] master x y orient
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
        error "cell $name changed"
    }
}
if {[llength [$block getInsts]] != [dict size $base_cells]} { error "a cell was removed" }

set handle [open $reports/metal_changes.txt w]
puts $handle "spares used: [llength $used_spares]"
foreach name $used_spares { puts $handle "  $name" }
puts $handle "gates left open: [llength $left_gates]"
foreach name $left_gates { puts $handle "  $name" }
puts $handle "nets changed: [llength $changed_nets]"
foreach net $changed_nets { puts $handle "  [$net getName]" }
puts $handle "nets deleted: [llength $deleted_nets]"
foreach name $deleted_nets { puts $handle "  $name" }
close $handle
puts "spares used: [llength $used_spares], nets changed: [llength $changed_nets], nets deleted: [llength $deleted_nets]"

# ----------------------------------------------------------------------------
# Routing of the new branches
# ----------------------------------------------------------------------------

# Global routes of the changed nets on Metal2 and Metal3. Their wires stay,
# so the detailed router adds what the new pins need and takes off the
# branches of the pins that left. The changed nets without wire above
# Metal3 are kept to Metal2 and Metal3, and every other net is held. The
# router may still move a held net's wire to make way. Such moves on Metal2
# and Metal3 stay, and the nets moved from Via3 up are listed for the
# finishing stage.
set held_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || $net in $changed_nets} continue
    $net setDoNotTouch 1
    incr held_nets
}
set low_nets {}
foreach net $changed_nets {
    if {![high_wire $net]} { lappend low_nets $net }
}
puts "held nets: $held_nets, changed nets kept to Metal2 and Metal3: [llength $low_nets] of [llength $changed_nets]"
set_net_routing -layers Metal2-Metal3 $low_nets

# Shapes of a wire from Via3 up, to find any that the router moved on the
# masks that the change keeps
proc high_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set shapes {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        set via [$decoder getTechVia]
        set name [expr {$via ne "NULL" ? [$via getName] : ($layer ne "NULL" ? [$layer getName] : "")}]
        if {$name eq "" || [regexp {^(Metal[123]|Via[12]_)} $name]} continue
        lappend shapes [list $op $name {*}[$decoder getPoint]]
    }
    lsort $shapes
}
set held_shapes [dict create]
foreach net [$block getNets] {
    if {[$net isDoNotTouch] && [high_wire $net]} { dict set held_shapes [$net getName] [high_shapes $net] }
}

set_routing_layers -signal Metal2-Metal3
global_route -start_incremental
global_route -end_incremental
set_routing_layers -signal $signal_layers

lassign [split $signal_layers -] bottom_layer top_layer
file delete -force $reports/route_drc.rpt
detailed_route \
    -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -verbose 1
set moved_nets {}
dict for {name shapes} $held_shapes {
    set net [$block findNet $name]
    if {[high_shapes $net] ne $shapes} { lappend moved_nets $net }
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
set handle [open $reports/moved_nets.txt w]
foreach net $moved_nets {
    set box [[$net getWire] getBBox]
    puts $handle [$net getName]
    puts [format "moved from Via3 up: %s, wire in (%.2f %.2f) (%.2f %.2f)" [$net getName] \
        [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}
close $handle
puts "nets outside the change moved from Via3 up: [llength $moved_nets]"
set_routing_layers -signal $signal_layers

# The routed database; the finishing stage gives the moved nets their
# wires of the derivative back and checks the result
write_db  $out/7_route.odb
write_def $out/7_route.def
