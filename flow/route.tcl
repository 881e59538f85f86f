# ----------------------------------------------------------------------------
# route.tcl    Detailed routing, antennas, fill and the final database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scenes.tcl]

read_scenes 5_1_grt
read_modes_propagated

set_routing_layers -signal $signal_layers
read_guides $build_dir/5_1_grt.guide

# No signal wire on Metal1, only the vias down to the cells' pins. The LEF
# lacks the kit's wider spacing to wide Metal1 (M1.e), and router wires along
# the SRAMs' top edges broke it at sign-off.
lassign [split $signal_layers -] bottom_layer top_layer

set reports $build_dir/reports
file mkdir $reports

detailed_route \
    -output_drc $reports/5_2_route_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Diodes where the router's own cure left a long net, then the touched nets
# are routed again.
set antenna_nets [check_antennas -report_file $reports/5_2_antenna_before.rpt]
puts "antenna violations after the first route: $antenna_nets"
if {$antenna_nets > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_placement
    detailed_route \
        -output_drc $reports/5_2_route_drc.rpt \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer \
        -verbose 1
}
# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# On extracted wires every class keeps the same small margin. The layout
# tool's extraction put run R10's worst hold within 3 ps of sign-off's.
# Each round routes its changes again.
set_extraction_rules_file $platform_dir/IHP_rcx_patterns.rules
set hold_margin 0.03

# Sign-off's maximum RC put one SRAM read output at 67 fF against its 64 fF
# limit where the nominal wires met it, so limits keep 15% in hand.
set load_margin 15
repair_routed_timing \
    -setup_margin 0.0 \
    -hold_margin $hold_margin \
    -design_args [list -cap_margin $load_margin -slew_margin $load_margin] \
    -extract_args [list -ext_model_file $platform_dir/IHP_rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]

# ----------------------------------------------------------------------------
# Last markers
# ----------------------------------------------------------------------------

# A marker that the router's rounds could not open (a TopMetal1 jog beside a
# supply strap, say) goes when its nets lose their wires and are routed anew
# among the finished ones.
detailed_route -check_only -output_drc $reports/5_2_markers.rpt -verbose 0
set marked {}
set report [open $reports/5_2_markers.rpt]
foreach line [split [read $report] "\n"] {
    if {[regexp {srcs:(.*)} $line -> sources]} {
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name]} { lappend marked $name }
        }
    }
}
close $report
set block [ord::get_db_block]
foreach name [lsort -unique $marked] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    puts "routed again: $name"
}
if {[llength $marked]} {
    detailed_route \
        -output_drc $reports/5_2_route_drc.rpt \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer \
        -verbose 1
}

set antenna_nets [check_antennas -report_file $reports/5_2_antenna.rpt]
puts "antenna violations at the end: $antenna_nets"

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

# Filler cells only, because the decap cells break the kit's Metal1 rule
# beside routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement

# The database and DEF are written before any extraction, which drops the
# router's patches.
write_stage 6_final
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_*} $build_dir/6_final_pg.v

detailed_route -check_only -output_drc $reports/6_final_drc.rpt -verbose 1
