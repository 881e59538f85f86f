# ----------------------------------------------------------------------------
# clock_tree.tcl    Clock trees, then setup and hold repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scenes.tcl]

read_scenes 3_place

set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The cells' fanout limit of 8 binds the tree too, so leaf clusters hold at
# most eight sinks. The root is buffered every 160 um, a little over the
# tree builder's least spacing of 40 rows, so that the long runs from the
# west and notch pins down the arms keep their edges sharp.
set leaf_size       8
set buffer_distance 160
set tree_skew       0.15

# The slew aim comes from set_max_transition -clock_path in the constraints
clock_tree_synthesis \
    -sink_clustering_size $leaf_size \
    -distance_between_buffers $buffer_distance \
    -max_skew $tree_skew

read_modes_propagated
estimate_parasitics -placement
report_scenes 4_1_tree
report_clock_skew -digits 3 > $build_dir/reports/4_1_tree_skew.txt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The SRAM read outputs allow only 64 fF, and some were over it once the
# tree was legalized. Sign-off extracts with the maximum RC, about 11% over
# the layout tool's nominal wires, so limits keep 15% in hand.
set load_margin 15
repair_design -cap_margin $load_margin -slew_margin $load_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05

# Hold into the SRAMs needs a margin, because their early and late read of the
# clock pin differ more than the flip-flops' do.
set hold_margin 0.1
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement
estimate_parasitics -placement

report_scenes 4_cts
report_clock_skew -digits 3 > $build_dir/reports/4_cts_skew.txt

write_stage 4_cts
