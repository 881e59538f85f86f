# ----------------------------------------------------------------------------
# move_cell.tcl    A copy of a layout with one cell moved
# ----------------------------------------------------------------------------

# For the layer comparison's fault run: MOVE_CELL moves ten sites right in
# the database MOVE_DB, and the result is written to MOVE_OUT as DEF.
source [file join [file dirname [info script]] common.tcl]

read_db $::env(MOVE_DB)
set inst [[ord::get_db_block] findInst $::env(MOVE_CELL)]
if {$inst eq "NULL"} { error "no cell $::env(MOVE_CELL)" }
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 4800}] $y
write_def $::env(MOVE_OUT)
