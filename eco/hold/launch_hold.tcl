# ----------------------------------------------------------------------------
# launch_hold.tcl    Launch hold edits on a routed revision
# ----------------------------------------------------------------------------

# Netlist edits of the launch hold patch, found by register and port names
# so that one script serves every revision. New registers take the names
# that synthesis gives them, so that the proofs pair them by name.
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Lookups
# ----------------------------------------------------------------------------

# Registers by RTL name, without the suffix that synthesis adds and the
# escapes of the database's names
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Za-z0-9_]+$} [$inst getName] -> base]} {
        dict set registers [string map {\\ {}} $base] $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} { error "launch hold: no register $name" }
    dict get $::registers $name
}

# A register whose reset value is 1 is a reset-to-0 cell holding the
# complement, which its suffix marks
proc register_inverted {inst} {
    regexp {\$_[A-Z]*_[PN][PN]1} [$inst getName]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "launch hold: no pin $pin on [$inst getName]" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "launch hold: pin $pin of [$inst getName] is open" }
    return $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "launch hold: net $name exists" }
    return $net
}

# A new cell with its inputs on the given nets and its output on a new net
proc new_cell {master name inputs output_pin {output_net ""}} {
    set cell_master [$::db findMaster $master]
    if {$cell_master eq "NULL"} { error "launch hold: no master $master" }
    set inst [odb::dbInst_create $::block $cell_master $name]
    if {$inst eq "NULL"} { error "launch hold: instance $name exists" }
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    if {$output_net eq ""} { set output_net [new_net ${name}_out] }
    [$inst findITerm $output_pin] connect $output_net
    return $output_net
}

proc move_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# The net driven by an input port, or the output of its one input buffer
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "launch hold: no port $name" }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [pin_net $inst X]
        }
    }
    return $net
}

# A net that is high when a register holds the given value
set literal_count 0
proc register_literal {name value} {
    set inst [register $name]
    set net [pin_net $inst Q]
    if {[register_inverted $inst] == $value} {
        set net [new_cell sg13g2_inv_1 hold_literal_[incr ::literal_count] [list A $net] Y]
    }
    return $net
}

# ----------------------------------------------------------------------------
# Launch registers without reset
# ----------------------------------------------------------------------------

# Each launch register's reset pin moves to a tie cell of its own
set launch {}
dict for {name inst} $registers {
    if {[regexp {^u_cfg_sync\.(timeout|status|requests|recolors|timeouts)_launch\[[0-9]+\]$} $name]} {
        lappend launch $inst
    }
}
if {[llength $launch] != 133} { error "launch hold: [llength $launch] launch registers, 133 expected" }

# A register that reset to 1 held its complement. Without reset it holds
# its value, so its next state and its loads other than the scan chain
# take an inverter each. The registers keep their names through the
# layout steps, so that they keep their places, and take the names of
# registers without reset at the end (rename.tcl).
set tie_count 0
set turned 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $launch] {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL"} { error "launch hold: [$inst getName] has no reset pin" }
    set old_net [$iterm getNet]
    set tie [new_cell sg13g2_tiehi hold_tie_[incr tie_count] {} L_HI]
    move_pin $iterm $tie
    lappend reset_nets $old_net
    if {[register_inverted $inst]} {
        set data [$inst findITerm D]
        move_pin $data [new_cell sg13g2_inv_1 hold_turn_d_$turned [list A [$data getNet]] Y]
        set output [pin_net $inst Q]
        set loads {}
        foreach load [$output getITerms] {
            if {![$load isOutputSignal] && [[$load getMTerm] getName] ne "SCD"} { lappend loads $load }
        }
        set value [new_cell sg13g2_inv_1 hold_turn_q_$turned [list A $output] Y]
        foreach load $loads { move_pin $load $value }
        incr turned
    }
}
puts "launch registers without reset: [llength $launch], [expr {$turned}] of them held inverted before"

# ----------------------------------------------------------------------------
# Waits after a reset
# ----------------------------------------------------------------------------

# The acknowledge's loads move to the hold term, all but scan data pins,
# which keep the chain's order. A buffer or inverter between them moves
# with its loads only when none of them is a scan pin.
proc functional_loads {net} {
    set moved {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin  [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$pin eq "SCD"} continue
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dly|inv)} $master]} {
            set output ""
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal]} { set output [$other getNet] }
            }
            set below [functional_loads $output]
            set scan 0
            foreach load [$output getITerms] {
                if {![$load isOutputSignal] && [[$load getMTerm] getName] eq "SCD"} { set scan 1 }
            }
            if {$scan && [llength $below]} { error "launch hold: [$inst getName] feeds scan and logic" }
            if {$scan} continue
        }
        lappend moved $iterm
    }
    return $moved
}

proc hold_term {ack_register wait_net name} {
    set ack_net [pin_net [register $ack_register] Q]
    set loads [functional_loads $ack_net]
    if {[llength $loads] < 2} { error "launch hold: $ack_register has [llength $loads] loads in logic" }
    set cell [string map {u_cfg_sync. hold_} $name]
    set hold [new_cell sg13g2_or2_1 $cell [list A $ack_net B $wait_net] X [new_net $name]]
    foreach iterm $loads {
        move_pin $iterm $hold
    }
    puts "hold term $name: [llength $loads] loads of $ack_register"
}

# Clock leaves of a domain's registers, each with its loads, and the
# nearest leaf to a point that still has room under the fanout limit of 8
proc clock_leaves {patterns} {
    set leaves [dict create]
    dict for {name inst} $::registers {
        foreach pattern $patterns {
            if {![string match $pattern $name]} continue
            set iterm [$inst findITerm CLK]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            set loads 0
            set driver ""
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} { set driver [$pin getInst] } else { incr loads }
            }
            if {$driver ne ""} { dict set leaves $net [list $loads $driver] }
        }
    }
    if {![dict size $leaves]} { error "launch hold: no clock leaf for $patterns" }
    return $leaves
}

# The other leaves of the same trees, for when the registers' own are
# full. Such a leaf must drive flip-flops alone, since leaves that also
# drive macros or clock gates run early by design.

proc tree_leaves {leaves} {
    set trees {}
    dict for {net entry} $leaves {
        if {[regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> tree]} { lappend trees $tree }
    }
    set others [dict create]
    foreach net [$::block getNets] {
        if {[dict exists $leaves $net]} continue
        if {![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> tree] || $tree ni $trees} continue
        set loads 0
        set driver ""
        set registers_only 1
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            } else {
                incr loads
                if {![regexp {^sg13g2_s?df} [[[$pin getInst] getMaster] getName]]} { set registers_only 0 }
            }
        }
        if {$driver ne "" && $registers_only} { dict set others $net [list $loads $driver] }
    }
    return $others
}

proc leaf_near {leaves_name x y} {
    upvar 1 $leaves_name leaves
    set best ""
    dict for {net entry} $leaves {
        lassign $entry loads driver
        if {$loads >= 8} continue
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { return "" }
    lassign [dict get $leaves $best] loads driver
    dict set leaves $best [list [expr {$loads + 1}] $driver]
    puts "clock leaf [$best getName]: [expr {$loads + 1}] loads with a new flip-flop"
    return $best
}

# Clock arrival at a leaf driver's output
proc leaf_arrival {driver} {
    set value [get_property [get_pins [$driver getName]/X] arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} { error "launch hold: no arrival at [$driver getName]" }
    return $value
}

# Of those, the leaves that the clock reaches no later than the latest of
# the registers' own, with their drivers within 150 um of the point, so
# that the new flip-flop's clock wire stays short
proc timely_leaves {leaves others x y} {
    set latest ""
    dict for {net entry} $leaves {
        set arrival [leaf_arrival [lindex $entry 1]]
        if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
    set timely [dict create]
    dict for {net entry} $others {
        lassign [[lindex $entry 1] getLocation] dx dy
        if {abs($dx - $x) + abs($dy - $y) > 150000} continue
        if {[leaf_arrival [lindex $entry 1]] <= $latest} { dict set timely $net $entry }
    }
    return $timely
}

# A new leaf beside the registers' leaf nearest the point, driven from the
# same net by a buffer of the same master, for when no leaf has room
set new_leaves 0
proc sibling_leaf {leaves_name x y} {
    upvar 1 $leaves_name leaves
    set best ""
    dict for {net entry} $leaves {
        lassign [[lindex $entry 1] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [lindex $entry 1]
            set best_distance $distance
        }
    }
    set parent ""
    foreach input [$best getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set parent [$input getNet] }
    }
    if {$parent eq ""} { error "launch hold: [$best getName] has no input net" }
    set name clkbuf_hold_leaf_[incr ::new_leaves]
    set net [new_cell [[$best getMaster] getName] $name [list A $parent] X [new_net clknet_hold_leaf_$::new_leaves]]
    dict set leaves $net [list 0 [$::block findInst $name]]
    puts "clock leaf [$net getName]: new, beside [$best getName]"
    return $net
}

proc leaf_with_room {leaves_name others_name x y} {
    upvar 1 $leaves_name leaves $others_name others
    set net [leaf_near leaves $x $y]
    if {$net eq ""} { set net [leaf_near others $x $y] }
    if {$net eq ""} {
        sibling_leaf leaves $x $y
        set net [leaf_near leaves $x $y]
    }
    return $net
}

# The new registers are scan flip-flops like every other, with their scan
# enable from the register that they join in its chain
proc new_register {name clock reset data scan_enable} {
    set cell_master [$::db findMaster sg13g2_sdfrbpq_1]
    set inst [odb::dbInst_create $::block $cell_master $name]
    if {$inst eq "NULL"} { error "launch hold: instance $name exists" }
    [$inst findITerm CLK] connect $clock
    [$inst findITerm RESET_B] connect $reset
    [$inst findITerm D] connect $data
    [$inst findITerm SCE] connect $scan_enable
    return $inst
}

proc register_output {inst name} {
    set q [new_net $name]
    [$inst findITerm Q] connect $q
    return $q
}

# The scan cell has no inverted output, so an inverter makes it
proc complement {net name cell} {
    new_cell sg13g2_inv_1 $cell [list A $net] Y [new_net $name]
}

# New registers join the chain just ahead of a register of their own
# domain, in the given order, so that the chain keeps its ports and its
# synchronizer pairs
proc join_chain {registers ahead_of} {
    set scan_input [$ahead_of findITerm SCD]
    set net [$scan_input getNet]
    if {$net eq "NULL"} { error "launch hold: [$ahead_of getName] is on no chain" }
    foreach inst $registers {
        [$inst findITerm SCD] connect $net
        set net [pin_net $inst Q]
    }
    move_pin $scan_input $net
    puts "scan: [llength $registers] flip-flops ahead of [$ahead_of getName]"
}

# Ring side: one cycle beyond the release
set request [register u_cfg_sync.timeout_request]
lassign [$request getLocation] request_x request_y
set ring_leaves [clock_leaves {u_cfg_sync.timeout_request u_cfg_sync.timeout_launch* u_cfg_sync.u_timeout_ack_sync.*
    u_cfg_sync.status_copy* u_cfg_sync.ring_* u_cfg_sync.u_status_request_sync.* u_cfg_sync.status_ack}]
set ring_others [timely_leaves $ring_leaves [tree_leaves $ring_leaves] $request_x $request_y]
set ring_clock [leaf_with_room ring_leaves ring_others $request_x $request_y]
set ring_reset [pin_net $request RESET_B]
set armed_tie [new_cell sg13g2_tiehi hold_tie_armed {} L_HI]
set armed [new_register {u_cfg_sync.timeout_armed$_DFF_PP0_} $ring_clock $ring_reset $armed_tie \
    [pin_net $request SCE]]
set armed_n [complement [register_output $armed u_cfg_sync.timeout_armed] u_cfg_sync.timeout_armed_n hold_armed_n]
join_chain [list $armed] $request
hold_term u_cfg_sync.u_timeout_ack_sync.q $armed_n u_cfg_sync.timeout_hold

# Core side: a count of 32 cycles after the release
set request [register u_cfg_sync.status_request]
lassign [$request getLocation] request_x request_y
set core_leaves [clock_leaves {u_cfg_sync.status_request u_cfg_sync.status_launch* u_cfg_sync.requests_launch*
    u_cfg_sync.recolors_launch* u_cfg_sync.timeouts_launch* u_cfg_sync.core_flip_timeout*
    u_cfg_sync.u_status_ack_sync.* u_cfg_sync.u_timeout_request_sync.* u_cfg_sync.timeout_ack}]
set core_others [timely_leaves $core_leaves [tree_leaves $core_leaves] $request_x $request_y]
set core_reset [pin_net $request RESET_B]
for {set bit 0} {$bit < 6} {incr bit} {
    set kind [expr {$bit < 5 ? {DFFE_PP0P} : {DFF_PP0}}]
    set next($bit) [new_net u_cfg_sync.status_wait_next_$bit]
    set wait($bit) [new_register [format {u_cfg_sync.status_wait\[%d\]$_%s_} $bit $kind] \
        [leaf_with_room core_leaves core_others $request_x $request_y] $core_reset $next($bit) \
        [pin_net $request SCE]]
    set q($bit) [register_output $wait($bit) [format {u_cfg_sync.status_wait\[%d\]} $bit]]
}
set done_n [complement $q(5) {u_cfg_sync.status_wait\[5\]_n} hold_count_done_n]
join_chain [lmap bit {0 1 2 3 4 5} { set wait($bit) }] $request

# Count while bit 5 is low, then hold
set carry $done_n
for {set bit 0} {$bit < 5} {incr bit} {
    new_cell sg13g2_xor2_1 hold_count_sum_$bit [list A $q($bit) B $carry] X $next($bit)
    set carry [new_cell sg13g2_and2_1 hold_count_carry_$bit [list A $q($bit) B $carry] X]
}
new_cell sg13g2_or2_1 hold_count_done [list A $q(5) B $carry] X $next(5)
hold_term u_cfg_sync.u_status_ack_sync.q $done_n u_cfg_sync.status_hold

# ----------------------------------------------------------------------------
# ID code
# ----------------------------------------------------------------------------

# Stepping bit 1 of the ID is set in the read word when the command
# symbol reads index 0
set data_low  [new_cell sg13g2_nor4_1 hold_id_data_low [list A [port_net {ring_in_data[0]}] \
    B [port_net {ring_in_data[1]}] C [port_net {ring_in_data[2]}] D [port_net {ring_in_data[3]}]] Y]
set data_high [new_cell sg13g2_nor3_1 hold_id_data_high [list A [port_net {ring_in_data[4]}] \
    B [port_net {ring_in_data[5]}] C [port_net {ring_in_data[6]}]] Y]
set command [new_cell sg13g2_and3_1 hold_id_command [list A [register_literal {u_ring_node.position_state[0]} 1] \
    B [register_literal {u_ring_node.position_state[1]} 0] C [register_literal {u_ring_node.position_state[2]} 0]] X]
set framed [new_cell sg13g2_and4_1 hold_id_framed [list A [port_net ring_in_frame] \
    B [register_literal u_ring_node.released 1] C $command D $data_low] X]
set read_id [new_cell sg13g2_and2_1 hold_id_read [list A $framed B $data_high] X]

set bit1 [register {u_ring_node.read_word[1]}]
set bit1_d [$bit1 findITerm D]
set bit1_next [$bit1_d getNet]
if {[register_inverted $bit1]} {
    set read_id_n [new_cell sg13g2_inv_1 hold_id_read_n [list A $read_id] Y]
    move_pin $bit1_d [new_cell sg13g2_and2_1 hold_id_bit1 [list A $bit1_next B $read_id_n] X]
} else {
    move_pin $bit1_d [new_cell sg13g2_or2_1 hold_id_bit1 [list A $bit1_next B $read_id] X]
}

# ----------------------------------------------------------------------------
# Reset buffers left without loads
# ----------------------------------------------------------------------------

set removed_buffers 0
set pending [lsort -unique $reset_nets]
while {[llength $pending]} {
    set next_round {}
    foreach net $pending {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads || $driver eq "" || [llength [$net getBTerms]]} continue
        if {![regexp {^sg13g2_(buf|inv)} [[$driver getMaster] getName]]} continue
        foreach iterm [$driver getITerms] {
            if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend next_round [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        incr removed_buffers
    }
    set pending [lsort -unique $next_round]
}
puts "reset buffers removed: $removed_buffers"
