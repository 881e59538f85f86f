# ----------------------------------------------------------------------------
# finish.tcl    Checked layout of the compact metal revision
# ----------------------------------------------------------------------------

# Arguments by environment: CM_DEF (the routed DEF with the moved nets'
# wires taken back) and CM_OUT. The DEF is read into a new database, the
# router's own check and the antenna check must find no violation, and the
# layout, netlist and parasitics are written.
source [file join [file dirname [info script]] .. scenes.tcl]

set out     $::env(CM_OUT)
set reports $out/reports
file mkdir $reports

define_corners slow fast
foreach lib $slow_views { read_liberty -corner slow $lib }
foreach lib $fast_views { read_liberty -corner fast $lib }
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def $::env(CM_DEF)

read_sdc -mode func  $eco_dir/func.sdc
read_sdc -mode shift $eco_dir/shift.sdc
define_scene shift_slow -mode shift -liberty $slow_views
define_scene shift_fast -mode shift -liberty $fast_views
read_modes
source $platform_dir/setRC.tcl
set_cut_resistances

# Router's check
file delete -force $reports/finish_drc.rpt
detailed_route -check_only -output_drc $reports/finish_drc.rpt -verbose 1
set violations 0
if {[file exists $reports/finish_drc.rpt]} {
    set handle [open $reports/finish_drc.rpt]
    set violations [regexp -all {violation type} [read $handle]]
    close $handle
}
puts "router check: $violations violations"
if {$violations} { error "the finished layout has $violations violations" }

set antenna_nets [check_antennas -report_file $reports/antenna.rpt]
puts "antenna violations: $antenna_nets"
if {$antenna_nets} { error "the finished layout has $antenna_nets antenna violations" }

connect_supplies
check_placement

write_db      $out/7_compact_metal.odb
write_def     $out/7_compact_metal.def
write_verilog $out/7_compact_metal.v

set_extraction_rules_file $platform_dir/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $out/7_compact_metal.spef
