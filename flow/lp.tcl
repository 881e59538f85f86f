# ----------------------------------------------------------------------------
# lp.tcl    Settings of the low-power stepping
# ----------------------------------------------------------------------------

# Read last by settings.tcl when FLOW_SETTINGS names this file. Everything
# not set here is the base's: the same outline, macro kinds and count, pins
# and pin order, at the base's 137.5 MHz.

# The second stepping's constraints hold every clock to 60 ps of hold
# uncertainty.
set hold_uncertainty 0.060
