# ----------------------------------------------------------------------------
# func.sdc    Functional constraints of the second stepping
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. constraints func.sdc]

# Aging margin of the second stepping, on every clock of the base
set_clock_uncertainty -hold 0.060 [all_clocks]

# Transition limit of the second stepping, on every net of the block
set_max_transition 0.8 [current_design]
