# ----------------------------------------------------------------------------
# grade_155.tcl    Settings of the 155.52 MHz speed grade
# ----------------------------------------------------------------------------

# Read last by settings.tcl when FLOW_SETTINGS names this file. Everything
# not set here is the base's: the same outline, macro kinds and count, pins
# and pin order.

# The second stepping's constraints hold every clock to 60 ps of hold
# uncertainty.
set hold_uncertainty 0.060

# The working map's read capture flip-flops beside their data pins. The
# bitmaps' are left to the placer, because their read words feed the slot
# search's long priority chain, which needs the room more.
set sram_capture_units {u_map_sel u_map_vld}
