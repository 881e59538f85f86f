# ----------------------------------------------------------------------------
# clock_tree.tcl    Clock structure, trees, then setup and hold repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scenes.tcl]

read_scenes 3_place

set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Sink groups
# ----------------------------------------------------------------------------

# Units whose registers sit together on the floorplan. The pins of the
# clocks were placed against these groups (the Isaba-XCS Specification,
# section 10.3).
set sink_groups {
    page1_stack   {u_page1_*}
    page0_stack   {u_page0_*}
    engine_band   {u_recolor_engine* u_map_sel* u_map_vld* u_slot_search* u_page_writer*}
    bitmaps       {u_row_map* u_col_map*}
    command_store {u_cmd_gen*}
    queue         {u_req_queue*}
    control       {u_sched_ctrl* u_cfg_sync* u_page_flip* u_fabric_read* u_ring_node* u_*_reset*}
}

proc group_of {name} {
    foreach {group patterns} $::sink_groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return $group }
        }
    }
    return other
}

proc clock_gates {} {
    set gates {}
    foreach inst [$::block getInsts] {
        if {[string match *slgcp* [[$inst getMaster] getName]]} { lappend gates $inst }
    }
    return $gates
}

# Centre of an instance in microns
proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# Clock pins of the registers and macros of one clock, by group
proc sink_table {clock} {
    set table {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL"} continue
        dict lappend table [group_of [$inst getName]] $inst
    }
    return $table
}

proc report_groups {clock table channel} {
    set all {}
    foreach group [dict keys $table] {
        set xs {}
        set ys {}
        foreach inst [dict get $table $group] {
            lassign [inst_centre $inst] x y
            lappend xs $x
            lappend ys $y
            lappend all [list $x $y]
        }
        set count [llength $xs]
        puts $channel [format "%-9s %-14s %5d  x %7.1f to %7.1f  y %7.1f to %7.1f  centre %7.1f %7.1f" \
            $clock $group $count [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
            [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] \
            [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}]]
    }
    set x 0.0
    set y 0.0
    foreach point $all {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $all]}] [expr {$y / [llength $all]}]
}

set group_report [open $reports/4_0_clock_groups.txt w]
foreach clock {core_clk fab_clk ring_clk} {
    set centre($clock) [report_groups $clock [sink_table $clock] $group_report]
    lassign [[[$block findBTerm $clock] getBBox] xMin] pin_x
    set pin_box [[$block findBTerm $clock] getBBox]
    set pin($clock) [list [expr {[$pin_box xMin] / 1000.0}] [expr {[$pin_box yMin] / 1000.0}]]
    puts $group_report [format "%-9s pin at %7.1f %7.1f, centre of sinks %7.1f %7.1f" \
        $clock {*}$pin($clock) {*}$centre($clock)]
}

# ----------------------------------------------------------------------------
# Clock gates by their sinks
# ----------------------------------------------------------------------------

# Each gate moves to the middle of the registers that it clocks, so that
# its gated net is short and its leaves see the same depth as the free
# ones around them.
foreach gate [clock_gates] {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        lassign [inst_centre [$load getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} continue
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    place_inst -name [$gate getName] -location [list $x $y]
    puts $group_report [format "gate      %-50s %3d sinks, placed at %7.1f %7.1f" [$gate getName] [llength $xs] $x $y]
}

# ----------------------------------------------------------------------------
# Root buffers and the core_clk trunk
# ----------------------------------------------------------------------------

# Each clock enters through a strong buffer at its pin. The core_clk pin
# on the west edge lies about 600 um from the middle of its 4,400 sinks,
# so a second strong buffer stands there and the trunk between the two
# runs on Metal4 and Metal5 at twice the width and spacing, which keeps
# its resistance and coupling low. The tree builder then builds the
# leaves below the hub and the clock gates.
set root_cell  sg13g2_buf_16
set trunk_rule clock_trunk
set trunk_layers Metal4-Metal5
set hub_distance 200.0

create_ndr -name $trunk_rule -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}

# Nets are found by the buffers' pins, since insert_buffer may give the new
# name to either side of the new cell.
proc output_net {inst_name} {
    [[[ord::get_db_block] findInst $inst_name] findITerm X] getNet
}

set trunk_nets {}
foreach clock {core_clk fab_clk ring_clk} {
    insert_buffer -net $clock -buffer_cell $root_cell -location $pin($clock) \
        -buffer_name ${clock}_root -net_name ${clock}_trunk
    set root [lindex [lsort [lmap inst [$block getInsts] {
        if {![string match ${clock}_root* [$inst getName]]} continue
        $inst getName
    }]] 0]
    set trunk_net [[output_net $root] getName]
    lassign $pin($clock) pin_x pin_y
    lassign $centre($clock) centre_x centre_y
    if {hypot($centre_x - $pin_x, $centre_y - $pin_y) > $hub_distance} {
        insert_buffer -net $trunk_net -buffer_cell $root_cell -location $centre($clock) \
            -buffer_name ${clock}_hub -net_name ${clock}_leaves
        set hub [lindex [lsort [lmap inst [$block getInsts] {
            if {![string match ${clock}_hub* [$inst getName]]} continue
            $inst getName
        }]] 0]
        set trunk_net [[output_net $root] getName]
        set leaf_net [[output_net $hub] getName]
        lappend trunk_nets $trunk_net
        puts $group_report "$clock: root $root at the pin, hub $hub at the centre of the sinks, trunk $trunk_net, tree from $leaf_net"
    } else {
        puts $group_report "$clock: root $root at the pin, tree from $trunk_net"
    }
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The SRAMs need 0.88 ns of hold at their inputs at the slow corner, and
# their input registers sit beside them, so a balanced tree left about 850
# SRAM pins short of hold, by up to 0.71 ns. Their clock pins lead the
# flip-flops instead. Writes into the SRAMs have over 4 ns of setup to
# spare, and reads from them gain the lead. The core_clk pins of all ten
# SRAMs hang on a branch of their own from a buffer beside the hub, which
# gives them a lead of about 0.6 ns without delaying the flip-flops. The
# fab_clk flip-flops sit by their pin and its SRAMs up to 800 um away, so
# there the tree builder delays the flip-flops by a 0.5 ns lead instead.
set sram_branch_cell sg13g2_buf_16
set sram_net [odb::dbNet_create $block core_clk_sram]
set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster $sram_branch_cell] core_clk_sram_root]
lassign $centre(core_clk) centre_x centre_y
$sram_root setLocation [expr {round($centre_x * 1000)}] [expr {round($centre_y * 1000)}]
$sram_root setPlacementStatus PLACED
[$sram_root findITerm A] connect [$block findNet [lindex $trunk_nets 0]]
[$sram_root findITerm X] connect $sram_net
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm A_CLK]
    $clock_pin disconnect
    $clock_pin connect $sram_net
    puts $group_report "core_clk: [$inst getName]/A_CLK on the SRAM branch"
}
close $group_report

set sram_lead(core_clk) 0.6
set sram_lead(fab_clk)  0.5
set_clock_latency -$sram_lead(fab_clk) [get_pins {*.u_macro/B_CLK}]

detailed_placement

# The tree builder keeps the roots, hubs, trunks and the SRAM branch's
# buffer, and builds the rest
set_dont_touch [get_cells -quiet {*_clk_root* *_clk_hub* core_clk_sram_root}]
foreach net $trunk_nets {
    set_dont_touch [get_nets $net]
    assign_ndr -ndr $trunk_rule -net $net
    set_net_routing -layers $trunk_layers $net
}

set_routing_layers -signal $signal_layers -clock $trunk_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The cells' fanout limit of 8 binds the tree too, so leaf clusters hold at
# most eight sinks. The slew aim comes from set_max_transition -clock_path
# in the constraints. The tree builder builds the latencies set on pins as
# skew and then removes them. Only the root level of each tree gets the
# wide rule, since wide upper levels took the last tracks in the engine
# band below the row bitmap, and the trunks have their own. Trees of the
# weakest buffers were 0.24 ns deeper at the core_clk flip-flops.
set leaf_size 8
set tree_skew 0.10
set tree_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# A layout whose settings name clock_leaf_cells has its leaf buffers drawn
# from those cells alone.
set leaf_options {}
if {[llength $clock_leaf_cells]} {
    set leaf_options [list -sink_clustering_buffer $clock_leaf_cells]
}

clock_tree_synthesis \
    -sink_clustering_size $leaf_size \
    -max_skew $tree_skew \
    -apply_ndr root_only \
    -buf_list $tree_cells \
    -latency_as_skew \
    {*}$leaf_options

# The SRAM branch is built on its own
clock_tree_synthesis \
    -clk_nets core_clk_sram \
    -sink_clustering_size $leaf_size \
    -max_skew $tree_skew \
    -apply_ndr root_only \
    -buf_list $tree_cells

read_modes_propagated
estimate_parasitics -placement
report_scenes 4_1_tree
report_clock_tree 4_1_tree

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The SRAM read outputs allow only 64 fF, and some were over it once the
# tree was legalized. Sign-off extracts with the maximum RC, about 11% over
# the layout tool's nominal wires, so limits keep 15% in hand.
set load_margin 15
repair_design -cap_margin $load_margin -slew_margin $load_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05

# Hold margins by class. On placement estimates the SRAM inputs and the
# scan inputs moved by up to 80 ps once the wires were extracted (run R10),
# while register and port paths moved by under 30 ps.
source [file join [file dirname [info script]] hold_classes.tcl]
report_hold_classes $reports/4_1_hold_classes.txt
set hold_margin [set_hold_margins {register 0.03 port 0.03 sram_input 0.08 scan_shift 0.08}]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
clear_hold_margins
report_hold_classes $reports/4_cts_hold_classes.txt

detailed_placement
check_placement
estimate_parasitics -placement

report_scenes 4_cts
report_clock_tree 4_cts

write_stage 4_cts
