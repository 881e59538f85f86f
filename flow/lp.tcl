# ----------------------------------------------------------------------------
# lp.tcl    Settings of the low-power stepping
# ----------------------------------------------------------------------------

# Read last by settings.tcl when FLOW_SETTINGS names this file. Everything
# not set here is the base's: the same outline, macro kinds and count, pins
# and pin order, at the base's 137.5 MHz.

# The second stepping's constraints hold every clock to 60 ps of hold
# uncertainty.
set hold_uncertainty 0.060

# Leaf buffers of at most eight sinks need no sg13g2_buf_16. In run LP1 the
# 35 leaves that the tree builder sized so took 24 uW each in the workload,
# against 4 uW for a sg13g2_buf_4 leaf.
set clock_leaf_cells {sg13g2_buf_4 sg13g2_buf_8}
