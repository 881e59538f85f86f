# ----------------------------------------------------------------------------
# netlist_for_proof.tcl    Placed netlist without scan outputs
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_timing_views
# The placed base by default, or another layout's database
if {[info exists ::env(EQUIVALENCE_DB)]} {
    read_db $::env(EQUIVALENCE_DB)
} else {
    read_db $build_dir/3_place.odb
}

# The scan outputs are not in the RTL's function, so they leave the copy.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

write_verilog $::env(EQUIVALENCE_NETLIST)
