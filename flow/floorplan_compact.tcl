# ----------------------------------------------------------------------------
# floorplan_compact.tcl    Smaller L with three two-page macros
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_timing_views
read_verilog $build_dir/1_synth.v
link_design $design_top
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $row_site]
    if {$site ne "NULL"} break
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

proc snap {value pitch} {
    expr {floor($value / $pitch + 1e-6) * $pitch}
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Macro area from the netlist itself
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $sram_masters} continue
    lappend macros $inst
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {[llength $macros] != 7} {
    error "expected seven SRAM macros, found [llength $macros]"
}

# The box is four thirds of the L that cells and macros fill at the target
# utilization, with the width fixed. Its height is rounded down to an even
# number of rows, so the notch edge falls on a row boundary and the die
# stays within the box. The margins come out of the L's core, which is
# therefore filled a little above the target.
set needed [expr {($cell_area + $macro_area) / $utilization}]
set mx [expr {ceil($core_margin / $site_width) * $site_width}]
set my [expr {ceil($core_margin / $row_height) * $row_height}]
set w  $die_width
set box_height [expr {$needed / 0.75 / $w}]

set row_count  [expr {2 * int(floor(($box_height - 2 * $my) / $row_height / 2))}]
set die_height [expr {$row_count * $row_height + 2 * $my}]

set core_lx $mx
set core_ly $my
set core_ux [expr {$mx + floor(($w - 2 * $mx) / $site_width) * $site_width}]
set core_uy [expr {$my + $row_count * $row_height}]
set notch_x [expr {$mx + round(($w / 2 - $mx) / $site_width) * $site_width}]
set notch_y [expr {$my + $row_count / 2 * $row_height}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy] \
    -site $row_site

puts [format "outline: die %.2f x %.2f um, notch from (%.2f, %.2f), L core %.0f um2, macros %.0f um2" \
    $die_width $die_height $notch_x $notch_y $needed $macro_area]

# Tracks on the cells' grid: 0.48 um across the rows, 0.42 um along them
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
set top_pitch [expr {[[[ord::get_db_tech] findLayer TopMetal1] getPitch] / double($dbu)}]
make_tracks TopMetal1 -x_offset [expr {$top_pitch / 2}] -x_pitch $top_pitch -y_offset [expr {$top_pitch / 2}] -y_pitch $top_pitch

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------

proc dbu {value} {
    expr {round($value * [[ord::get_db_block] getDefUnits])}
}

# Rows below the notch edge end at it
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [dbu $notch_y]} continue
    set name   [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set sites  [expr {([dbu $notch_x] - [lindex $origin 0]) / [$site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

set notch [list [dbu $notch_x] 0 [dbu $die_width] [dbu $notch_y]]
odb::dbBlockage_create $block {*}$notch

# Routing obstructions on every layer keep the notch free for the fabric
# datapath above it. They stand 1 um off the inner edges, because the fabric
# pins sit on those edges and would otherwise break spacing to them.
set inset [dbu 1.0]
set notch_obstruction [list [expr {[dbu $notch_x] + $inset}] 0 [dbu $die_width] [expr {[dbu $notch_y] - $inset}]]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    odb::dbObstruction_create $block $layer {*}$notch_obstruction
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc find_macro {pattern} {
    set found {}
    foreach inst $::macros {
        if {[regexp $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "macro pattern $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDefUnits]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Lower left corner of the placed outline, snapped to the site grid
proc put_macro {inst x y orient} {
    set x [snap $x $::site_width]
    set y [snap $y 0.005]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lassign [macro_size $inst] width height
    return [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}

set row_map  [find_macro {u_row_map\.}]
set col_map  [find_macro {u_col_map\.}]
set map_sel  [find_macro {u_map_sel\.}]
set map_vld  [find_macro {u_map_vld\.}]
set pages [lmap i {0 1 2} { find_macro "u_page_$i\\." }]

lassign [macro_size $row_map] bitmap_width bitmap_height
lassign [macro_size $map_sel] map_width map_height
lassign [macro_size [lindex $pages 0]] page_width page_height

# Page stack in the left arm against the notch edge, beside the fabric
# read unit at the inner corner: a facing pair with one pin channel at the
# bottom, and the third macro back to back above it, facing up past the
# notch edge into the top arm.
set page_x [expr {$notch_x - $notch_gap - $page_width}]
set page_boxes [list \
    [put_macro [lindex $pages 0] $page_x $core_ly MX] \
    [put_macro [lindex $pages 1] $page_x [expr {$core_ly + $page_height + $pin_channel}] R0] \
    [put_macro [lindex $pages 2] $page_x [expr {$core_ly + 2 * $page_height + $pin_channel + $back_gap}] MX]]

# Top arm, north row: the bitmaps against the top edge, pins down
set north_box [put_macro $row_map [expr {$core_lx + $macro_halo}] [expr {$core_uy - $bitmap_height}] R0]
set col_box   [put_macro $col_map [expr {[lindex $north_box 2] + $side_gap}] [expr {$core_uy - $bitmap_height}] R0]

# Top arm, south row: the working map faces up across the engine band, one
# pin channel above the top page macro's pins
set map_y   [expr {[lindex $page_boxes 2 3] + $pin_channel}]
set sel_box [put_macro $map_sel [expr {$core_lx + $macro_halo}] $map_y MX]
set vld_box [put_macro $map_vld [expr {[lindex $sel_box 2] + $map_gap}] $map_y MX]

set engine_top    [lindex $north_box 1]
set engine_bottom [lindex $sel_box 3]
set engine_band   [expr {$engine_top - $engine_bottom}]
if {$engine_band < $pin_channel} {
    error [format "engine band of %.1f um is under the %.0f um pin channel: the die is too short" $engine_band $pin_channel]
}
if {[lindex $page_boxes 2 3] <= $notch_y} {
    error "the top page macro does not reach the top arm"
}
if {[lindex $vld_box 2] + $macro_halo > $core_ux} {
    error "the working map row does not fit the top arm"
}
puts [format "engine band %.1f um between the bitmaps and the working map" $engine_band]

# Halos: no rows within a halo of any macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc ports_like {patterns} {
    set found {}
    foreach pattern $patterns {
        set matched [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
            if {![string match $pattern [$bterm getName]]} continue
            $bterm getName
        }]]
        if {![llength $matched]} { error "no port matches $pattern" }
        lappend found {*}$matched
    }
    return $found
}

# Pins in a row from a start point, stepping by (dx, dy)
proc line_pins {names layer x y dx dy args} {
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] {*}$args
        set x [expr {$x + $dx}]
        set y [expr {$y + $dy}]
    }
}

# Pin centres half a pin length inside the edge they sit on
set pin_depth 0.36

# West edge, from the engine band down: request link and completion beside
# the queue, then the core clock, test, and the ring.
set west_pins [ports_like {
    req_valid req_ready req_data* req_done_*
    core_clk core_rst_n
    scan_en scan_mode scan_in* scan_out*
    ring_clk ring_rst_n ring_in_* ring_out_*
}]
set west_top [expr {$engine_top - $macro_halo}]
line_pins $west_pins $edge_layer_h $pin_depth [snap $west_top 0.42] 0 -$pin_pitch -force_to_die_boundary

# North edge, east of the bitmaps: command link toward cmd_gen
set north_pins [ports_like {cmd_valid cmd_ready cmd_data*}]
set north_start [expr {[lindex $col_box 2] + $macro_halo}]
if {$north_start + [llength $north_pins] * $pin_pitch > $core_ux} {
    error "command link pins do not fit east of the bitmaps"
}
line_pins $north_pins $edge_layer_v [snap $north_start 0.48] [expr {$die_height - $pin_depth}] $pin_pitch 0 -force_to_die_boundary

# Notch edges, from the inner corner: the fabric's clock, reset and slot
# address along the upper edge, the map bus down the inner side.
set notch_top_pins [ports_like {fab_clk fab_rst_n fab_mfp fab_slot* fab_page}]
set notch_side_pins [ports_like {fab_map*}]
set corner_x [expr {$notch_x + $fabric_pin_pitch}]
set corner_y [expr {$notch_y - $fabric_pin_pitch}]
if {$corner_x + [llength $notch_top_pins] * $fabric_pin_pitch > $core_ux} {
    error "fabric pins do not fit on the notch's upper edge"
}
if {$corner_y - [llength $notch_side_pins] * $fabric_pin_pitch < $core_ly} {
    error "map bus pins do not fit on the notch's inner side"
}
line_pins $notch_top_pins $edge_layer_v [snap $corner_x 0.48] [expr {$notch_y + $pin_depth}] $fabric_pin_pitch 0
line_pins $notch_side_pins $edge_layer_h [expr {$notch_x - $pin_depth}] [snap $corner_y 0.42] 0 -$fabric_pin_pitch

set placed [llength [concat $west_pins $north_pins $notch_top_pins $notch_side_pins]]
if {$placed != [llength [$block getBTerms]]} {
    error "placed $placed pins of [llength [$block getBTerms]] ports"
}

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Synthesis ties the SRAMs' test and delay pins from a few shared cells. Each
# tied pin gets its own tie cell beside it, which keeps the fanout limit
# without buffer trees behind the ties.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# ----------------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------------

source $project_root/flow/scan_swap.tcl

write_stage 2_1_floorplan
