# ----------------------------------------------------------------------------
# final_checks.tcl    Flow checks on a finished layout
# ----------------------------------------------------------------------------

# The flow's checks (constraints, macros, supplies) on the database that
# CHECK_DB names, with the constraints of the layout's settings. With
# CHECK_BREAK set, that instance's clock pin is taken off its net first,
# to show that an unclocked register that is not a spare fails the check.
source [file join [file dirname [info script]] common.tcl]

read_timing_views
read_db $::env(CHECK_DB)
read_constraints

if {[info exists ::env(CHECK_BREAK)]} {
    set inst [[ord::get_db_block] findInst $::env(CHECK_BREAK)]
    [$inst findITerm CLK] disconnect
}

source $project_root/flow/checks.tcl
