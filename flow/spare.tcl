# ----------------------------------------------------------------------------
# spare.tcl    Settings of the spares layout
# ----------------------------------------------------------------------------

# The low-power stepping's settings, and the spare plan of the
# specification's spares section
source $project_root/flow/lp.tcl

# Mix of one group, master and count
set spare_mix {
    sg13g2_inv_1     2
    sg13g2_buf_2     1
    sg13g2_nand2_1   2
    sg13g2_nand3_1   2
    sg13g2_nor2_1    2
    sg13g2_nor3_1    1
    sg13g2_and2_1    1
    sg13g2_or2_1     1
    sg13g2_a21oi_1   1
    sg13g2_o21ai_1   1
    sg13g2_mux2_1    1
    sg13g2_xor2_1    1
    sg13g2_xnor2_1   1
    sg13g2_dfrbpq_1  1
    sg13g2_dfrbp_1   1
    sg13g2_antennanp 1
}

# Group rows, grid pitch in um, and inputs on each tie cell (the
# constraints' fanout limit)
set spare_group_rows  3
set spare_pitch       300.0
set spare_tie_fanout  8

# Largest Manhattan distance in um from a logic cell to a group's centre,
# and the most groups that may be added to keep it
set spare_reach        280.0
set spare_reach_groups 12

# Units that get a group of their own beside their flip-flops
set spare_units {
    u_page_flip u_fabric_read u_recolor_engine u_slot_search u_sched_ctrl
    u_map_sel u_map_vld u_row_map u_col_map
    u_page0_0 u_page0_1 u_page0_2 u_page1_0 u_page1_1 u_page1_2
}
