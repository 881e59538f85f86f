# ----------------------------------------------------------------------------
# final_report.tcl    Extraction and timing of the routed block
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scenes.tcl]

read_scenes 6_final
read_modes_propagated

# The kit's extraction rules hold one process model, so both corners read
# the same parasitics and differ by their libraries alone.
set_extraction_rules_file $platform_dir/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef

report_scenes 6_final
report_clock_tree 6_final
source [file join [file dirname [info script]] hold_classes.tcl]
report_hold_classes $build_dir/reports/6_final_hold_classes.txt
report_hold_repairs $build_dir/reports/6_final_hold_repairs.txt
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/reports/6_final_ends.txt
