# ----------------------------------------------------------------------------
# finish.tcl    Named and checked layout of a launch hold revision
# ----------------------------------------------------------------------------

# Arguments by environment: HOLD_DB (the last repair round's database) and
# HOLD_OUT, the revision's stem. The launch registers are renamed, the
# router's own check and the antenna check must find no violation, and the
# layout, netlist and parasitics are written.
source [file join [file dirname [info script]] .. scenes.tcl]

set out     $::env(HOLD_OUT)
set reports [file dirname $out]/reports
file mkdir $reports

read_timing_scenes $::env(HOLD_DB)
source [file join [file dirname [info script]] rename.tcl]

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

write_db      $out.odb
write_def     $out.def
write_verilog $out.v

set_extraction_rules_file $platform_dir/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $out.spef
