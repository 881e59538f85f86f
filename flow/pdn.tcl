# ----------------------------------------------------------------------------
# pdn.tcl    Power grid of the cells and the SRAMs
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_stage 2_1_floorplan

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails on the rows, which stop at the notch, and vertical straps on
# TopMetal1 that carry the block's supply pins. Nothing is drawn on TopMetal2,
# which belongs to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 20.0

# Each rail meets a strap through a stack of via arrays whose Metal2 and
# Metal4 landings block the upright tracks under the strap. Four columns of
# cuts keep those landings 1.5 um wide instead of 4 um, which had left the
# gcells under the straps short of upright tracks at global routing.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAMs' supplies are upright Metal4 pins: the periphery's VDD! in the
# lower 39 um and VDDARRAY! above 45 um. Horizontal Metal5 straps at a 10 um
# pitch cross both bands in every orientation.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 10.0 -offset 2.5
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_stage 2_2_pdn
