# ----------------------------------------------------------------------------
# compact.tcl    Settings of the compact derivative
# ----------------------------------------------------------------------------

# The low-power stepping's settings and the spare plan, on a smaller L with
# both pages in three two-page macros
source $project_root/flow/spare.tcl

set macro_plan compact

set sram_masters {
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
}
set sram_lefs      [lmap master $sram_masters { string cat $kit_dir/sg13g2_sram/lef/$master.lef }]
set sram_slow_libs [lmap master $sram_masters { string cat $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib }]
set sram_fast_libs [lmap master $sram_masters { string cat $kit_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib }]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Routed cell area of the spares layout (run S3), spares included. With the
# seven macros at 52% it gives the L, and the box is four thirds of it. The
# height is rounded down to an even row count, so the die stays within the
# box.
set cell_area 501220.0

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

set spare_units {
    u_page_flip u_fabric_read u_recolor_engine u_slot_search u_sched_ctrl
    u_map_sel u_map_vld u_row_map u_col_map
    u_page_0 u_page_1 u_page_2
}

# ----------------------------------------------------------------------------
# Macros and channels
# ----------------------------------------------------------------------------

# The page write bus runs from the engine band down past the top page macro
# to the pair below it. At 80 um from the notch edge (run C1) it crossed
# the top macro on TopMetal1 and overflowed 11 tracks there at global
# routing, so the strip beside the notch edge is widened.
set notch_gap 120.0

# The command link's output buffers stand at their pins in the north-east
# corner, beyond the groups that the logic alone calls for: 450 um from the
# nearest group in run C2. The pins count for the reach.
set spare_reach_ports 1

# Gap between the working map's two macros. The top page macro's write bus
# climbs from its pin channel to the engine band through it; at the bitmaps'
# 80 um (run C3) two of its nets crossed the 256x64 macro on TopMetal1 and
# overflowed 17 tracks at global routing.
set map_gap 160.0

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# SRAM clock pin lead on the flip-flops' mean at the slow corner. The core
# branch is shorter on the smaller die and leads by about 0.8 ns (run C4),
# which covers the 512x32 macro's write data hold at slow (0.98 ns, less
# 0.34 ns clock to output and 60 ps uncertainty, 0.70 ns) without hold
# buffers; writes keep over 3 ns of setup. The fab_clk lead stays.
set clock_sram_lead {core_clk 0.8 fab_clk 0.5}

# After global placement some cells stand in the 40 um gap between the
# back-to-back page macros, which their halos fill, and no group can stand
# there: in run C6 one of them lay 304 um from every group after the
# twelve groups that the reach may add. They are legalized out of the halos
# later, and the reach leaves them out.
set spare_reach_skip_blocked 1
