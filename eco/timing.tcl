# ----------------------------------------------------------------------------
# timing.tcl    Timing and transitions of a routed database
# ----------------------------------------------------------------------------

# Arguments by environment: ECO_DB, ECO_SPEF_SLOW, ECO_SPEF_FAST, ECO_REPORTS
# (a folder) and ECO_STAGE, the name in front of every report.
source [file join [file dirname [info script]] scenes.tcl]

read_timing_scenes $::env(ECO_DB)
read_corner_parasitics $::env(ECO_SPEF_SLOW) $::env(ECO_SPEF_FAST)
report_timing_scenes $::env(ECO_REPORTS) $::env(ECO_STAGE)
