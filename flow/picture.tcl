# ----------------------------------------------------------------------------
# picture.tcl    Layout picture from a stage's DEF
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Layers/*" visible false
foreach layer {Metal1 Metal5 TopMetal1} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Blockages/*" visible true

save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
