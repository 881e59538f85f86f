# ----------------------------------------------------------------------------
# settings.tcl    Kit views and floorplan figures for every stage
# ----------------------------------------------------------------------------

set design_top   isaba_xcs
set project_root [file normalize [file join [file dirname [info script]] ..]]
set build_dir    $::env(FLOW_BUILD)
set threads      $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set kit_dir   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

# The technology LEF is the flow platform's, which sign-off reads too. It
# names the TopMetal1 via rule differently from the kit's copy, so a layout
# made with the kit's could not be read back there.
set tech_lef  $platform_dir/lef/sg13g2_tech.lef
set cell_lef  $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set slow_lib  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set fast_lib  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set row_site  CoreSite

set sram_masters {
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
}
set sram_lefs      [lmap master $sram_masters { string cat $kit_dir/sg13g2_sram/lef/$master.lef }]
set sram_slow_libs [lmap master $sram_masters { string cat $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib }]

# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C.
set sram_fast_libs [lmap master $sram_masters { string cat $kit_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib }]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The width is set by the top arm's lower row. Margin and halo (45 um), the
# working map (784.48 and 236.80 um with an 80 um gap), another 80 um and the
# page stack (702.83 um) come to 1,935 um, which leaves 65 um to spare.
set die_width    2000.0
set core_margin  5.04
set utilization  0.52

# Standard cell area that the outline is sized for, in um2: the routed area
# of run R3 (493,883 um2 with scan, the tree, repair and hold buffers, and
# without fill), rounded up. It is the one figure that sets the die height.
# Below about 365,000 um2 the die gets shorter than 1,527 um, and the top
# arm can no longer hold the bitmaps, a 120 um engine band and the 571 um
# page stack, so the floorplan stops.
set cell_area    494000.0

# ----------------------------------------------------------------------------
# Macros and channels
# ----------------------------------------------------------------------------

set macro_halo   40.0
set pin_channel  120.0
set back_gap     40.0
set side_gap     80.0

# The page-1 stack stands this far from the notch edge. The map bus runs down
# the strip to its pins while the page-1 read data runs up it to the inner
# corner, and a halo's width of 40 um overflowed there at global routing.
set notch_gap    80.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_pitch        5.04
set fabric_pin_pitch 4.2
set edge_layer_h     Metal3
set edge_layer_v     Metal4

# ----------------------------------------------------------------------------
# Routing and scan
# ----------------------------------------------------------------------------

set signal_layers    Metal2-TopMetal1
set scan_chains      {core_clk 6 fab_clk 1 ring_clk 1}
set scan_flop        {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
# Target density of global placement. At 0.60 the engine band, the densest
# logic, took the last vertical tracks west of the valid macro and below the
# row bitmap (one track over at global routing); at 0.55 it spreads enough
# that global routing ends with no overflow.
set place_density    0.55

# First stages of the synchronizers, which a chain never ends on.
set sync_first_stage {\.first_stage(\[[0-9]+\])?\$}

# ----------------------------------------------------------------------------
# Constraints and variants
# ----------------------------------------------------------------------------

# Folder of the modes' constraints, func.sdc and shift.sdc, below the
# project's root. The base reads constraints/. The speed grade reads eco/,
# the second stepping's constraints, with CORE_PERIOD set to its period.
if {[info exists ::env(FLOW_SDC_DIR)]} {
    set sdc_dir $project_root/$::env(FLOW_SDC_DIR)
} else {
    set sdc_dir $project_root/constraints
}

# Hold uncertainty that those constraints set on every clock
set hold_uncertainty 0.040

# Units whose SRAM read capture flip-flops are held at the macro's data
# pins (sram_capture.tcl). The base leaves every one to the placer.
set sram_capture_units {}

# Cells of the clock trees' leaf buffers. The base lets the tree builder
# pick them from the tree's cells.
set clock_leaf_cells {}

# Spare cell groups (spares.tcl). The released layouts carry none.
set spare_mix {}

# A variant of the layout, such as the speed grade, names a file of its own
# settings in FLOW_SETTINGS, read last so that it can change any figure above.
if {[info exists ::env(FLOW_SETTINGS)]} {
    source $project_root/$::env(FLOW_SETTINGS)
}
