# ----------------------------------------------------------------------------
# edit.tcl    Metal-only read-enable ECO on the spares layout
# ----------------------------------------------------------------------------

# Arguments by environment: METAL_BASE (the routed spares database) and
# METAL_OUT, the output folder. The read-enable patch is made from spare
# cells already placed. No cell is added, removed, moved or resized, and
# only nets whose pins change are routed again.
source [file join [file dirname [info script]] .. scenes.tcl]

set out     $::env(METAL_OUT)
set reports $out/reports
file mkdir $reports

read_timing_scenes $::env(METAL_BASE)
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

# Instance by its name with the escapes of the netlist removed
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

# Registers of the change
set request_sync  [cell {u_page_flip.u_request_sync.q$_DFF_PP0_}]
set echo_first    [cell {u_page_flip.u_echo_sync.first_stage$_DFF_PP0_}]
set ack_register  [cell {u_page_flip.ack$_DFFE_PP0P_}]
set multiframe    [cell {u_fabric_read.multiframe$_DFF_PP0_}]
set held(0)       [cell {u_page_flip.read_held[0]$_DFF_P_}]
set held(1)       [cell {u_page_flip.read_held[1]$_DFF_P_}]

set request_net   [pin_net $request_sync Q]
set ack_next      [pin_net $ack_register D]
set multiframe_next [pin_net $multiframe D]
set fab_reset     [pin_net $request_sync RESET_B]

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# A spare is free while every input is still on its group's tie net
set used_spares {}
proc spare_free {inst} {
    if {[$inst getName] in $::used_spares} { return 0 }
    foreach iterm [input_pins $inst] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} { return 0 }
    }
    return 1
}

# Nearest free spare of a master to a point
proc take_spare {master x y} {
    set best {}
    set best_distance {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {![string match spare_* [$inst getName]] || ![spare_free $inst]} continue
        lassign [centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq {}} { error "no free spare $master" }
    lappend ::used_spares [$best getName]
    $best setDoNotTouch 0
    puts [format "spare %-28s %-16s %7.1f um from the change" [$best getName] $master [expr {$best_distance / 1000.0}]]
    return $best
}

# Moves a pin from its net to another
proc move_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Centre of the cells that drive some nets and of some other cells
proc anchor {nets cells} {
    set xs {}
    set ys {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
            lassign [centre [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    foreach inst $cells {
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# A gate of spare cells, nearest to its drivers and to the cell that its
# output goes to: master, output net name, input nets in pin order
proc spare_gate {master output inputs target} {
    lassign [anchor $inputs [list $target]] x y
    set inst [take_spare $master $x $y]
    set pins [input_pins $inst]
    if {[llength $pins] != [llength $inputs]} {
        error "$master has [llength $pins] inputs, [llength $inputs] given"
    }
    foreach iterm $pins net $inputs {
        move_pin $iterm $net
    }
    set net [odb::dbNet_create $::block $output]
    [output_pin $inst] connect $net
    return $net
}

# ----------------------------------------------------------------------------
# Third stage of the request
# ----------------------------------------------------------------------------

# A spare flip-flop with reset joins a leaf of the fab clock near it, and
# a spare AND gate ANDs it with the synchronizer's output. Every load of
# that output but the echo's synchronizer and the scan chain's end moves to
# the gate.
set armed [take_spare sg13g2_dfrbpq_1 {*}[anchor {} [list $request_sync $ack_register]]]
set armed_net [odb::dbNet_create $block u_page_flip.request_armed]
move_pin [pin $armed D] $request_net

# The leaf of the fab clock nearest to the spare, among those with fewer
# sinks than the fanout limit
proc leaf_with_room {inst} {
    lassign [centre $inst] x y
    set best {}
    set best_distance {}
    foreach net [$::block getNets] {
        if {![string match clknet_leaf_*_fab_clk* [$net getName]]} continue
        if {[llength [$net getITerms]] > $::spare_tie_fanout} continue
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
            lassign [centre [$iterm getInst]] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq {} || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq {}} { error "no fab clock leaf with room" }
    puts [format "fab clock leaf %s, driver %.1f um from the spare" [$best getName] [expr {$best_distance / 1000.0}]]
    return $best
}
move_pin [pin $armed CLK] [leaf_with_room $armed]
move_pin [pin $armed RESET_B] $fab_reset
[pin $armed Q] connect $armed_net

# The flip logic reads the request as held: synchronized and armed
set held_net [spare_gate sg13g2_and2_1 u_page_flip.request_held [list $request_net $armed_net] $ack_register]

foreach iterm [$held_net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set held_gate [$iterm getInst] }
}
set moved_loads {}
foreach iterm [$request_net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {$inst eq $request_sync || $inst eq $armed || $inst eq $echo_first} continue
    if {$inst eq $held_gate} continue
    if {[string match scan_out_gate_* $name] || [[$iterm getMTerm] getName] eq "SCD"} continue
    lappend moved_loads $iterm
}
foreach iterm $moved_loads {
    puts "request load moved to the held request: [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    move_pin $iterm $held_net
}
if {[llength $moved_loads] == 0} { error "no flip logic reads the synchronized request" }

# ----------------------------------------------------------------------------
# Flip condition one edge ahead
# ----------------------------------------------------------------------------

# flip_next = multiframe_next and request_sync and not ack_next. Each enable
# register loads read_wanted or flip_next, in NAND form.

# The inverse of a net: the input of the inverter that drives it, where
# synthesis built it so, or else a spare inverter
proc inverse {net name target} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
        set driver [$iterm getInst]
        if {[regexp {^sg13g2_inv_} [[$driver getMaster] getName]]} {
            set input [[lindex [input_pins $driver] 0] getNet]
            puts "inverse of [$net getName]: [$input getName], the input of [$driver getName]"
            return $input
        }
    }
    spare_gate sg13g2_inv_1 $name [list $net] $target
}

set ack_next_n  [inverse $ack_next eco_ack_next_n $ack_register]
set flip_next_n [spare_gate sg13g2_nand3_1 eco_flip_next_n [list $multiframe_next $request_net $ack_next_n] $held(0)]

foreach page {0 1} {
    set register $held($page)
    set wanted [pin_net $register D]
    set wanted_n [inverse $wanted eco_page${page}_wanted_n $register]
    set enable_next [spare_gate sg13g2_nand2_1 eco_page${page}_enable_next [list $wanted_n $flip_next_n] $register]
    move_pin [pin $register D] $enable_next
}

# ----------------------------------------------------------------------------
# Macro enables straight from the registers
# ----------------------------------------------------------------------------

# The gate that ORs read_wanted with the register is found from the first
# page macro's B_MEN, back through buffers and inverters. The register
# then drives that gate's output net, and the gate is left with its output
# open and its inputs on a spare group's tie-low.
proc tie_with_room {x y} {
    set best {}
    set best_distance {}
    foreach net [$::block getNets] {
        if {![string match spare_*_low_* [$net getName]]} continue
        if {[llength [$net getITerms]] > $::spare_tie_fanout} continue
        set tie [[lindex [$net getITerms] 0] getInst]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set tie [$iterm getInst] }
        }
        lassign [centre $tie] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq {}} { error "no tie-low with room" }
    return $best
}

set left_gates {}
foreach page {0 1} {
    set register $held($page)
    set register_net [pin_net $register Q]
    set net [pin_net [cell u_page${page}_0.u_macro] B_MEN]
    set gate {}
    for {set depth 0} {$depth < 12} {incr depth} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
        }
        if {$driver eq {}} { error "page $page enable net [$net getName] has no driver" }
        set reads_held 0
        foreach iterm [input_pins $driver] {
            if {[$iterm getNet] eq $register_net} { set reads_held 1 }
        }
        if {$reads_held} {
            set gate $driver
            break
        }
        if {![regexp {sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
            error "page $page enable reaches [$driver getName] ([[$driver getMaster] getName]) before the register"
        }
        set net [[lindex [input_pins $driver] 0] getNet]
    }
    if {$gate eq {}} { error "page $page enable gate not found" }
    set enable_net [[output_pin $gate] getNet]
    puts "page $page enable gate [$gate getName] ([[$gate getMaster] getName]) drives [$enable_net getName]"

    [output_pin $gate] disconnect
    set others {}
    foreach iterm [$register_net getITerms] {
        if {[$iterm getInst] ne $register && [$iterm getInst] ne $gate} { lappend others $iterm }
    }
    [pin $register Q] disconnect
    [pin $register Q] connect $enable_net
    foreach iterm $others {
        move_pin $iterm $enable_net
    }
    lassign [centre $gate] gate_x gate_y
    foreach iterm [input_pins $gate] {
        move_pin $iterm [tie_with_room $gate_x $gate_y]
    }
    lappend left_gates [$gate getName]
}

# ----------------------------------------------------------------------------
# What changed
# ----------------------------------------------------------------------------

# Spares in use stay kept from repair, as the free ones are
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

# No cell may differ from the spares layout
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
# Routing of the changed nets
# ----------------------------------------------------------------------------

# The changed nets are given global routes on Metal2 to Metal4 only, so
# that the router keeps them off Metal5 and the top metals. The detailed
# router keeps the base's layer range, since a lower top layer on a routed
# database rejects every wire above it.
set_routing_layers -signal Metal2-Metal4
set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    0.55
set_global_routing_layer_adjustment Metal4    0.10

global_route -start_incremental
foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

set_routing_layers -signal $signal_layers
lassign [split $signal_layers -] bottom_layer top_layer
file delete -force $reports/route_drc.rpt
detailed_route \
    -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -verbose 1

set antenna_nets [check_antennas -report_file $reports/antenna.rpt]
puts "antenna violations after the route: $antenna_nets"

connect_supplies
check_placement

write_db      $out/7_metal.odb
write_def     $out/7_metal.def
write_verilog $out/7_metal.v

set_extraction_rules_file $platform_dir/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $out/7_metal.spef
