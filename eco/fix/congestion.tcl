# ----------------------------------------------------------------------------
# congestion.tcl    Whole global route of a fixed layout, for overflow
# ----------------------------------------------------------------------------

# Argument by environment: FIX_DB, the routed database. The incremental
# route of the edits prints no congestion report, so the fixed netlist is
# routed globally again, with the base's capacities, and only the report is
# kept. The database is not written.
source [file join [file dirname [info script]] .. .. flow common.tcl]

read_db $::env(FIX_DB)

set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    0.50
set_global_routing_layer_adjustment Metal4    0.10
set_global_routing_layer_adjustment Metal5    0.00
set_global_routing_layer_adjustment TopMetal1 0.10

global_route -verbose
