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

# Cells and macros alone, without the grid and the pins
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 Via1 Via2 Via3 Via4 TopVia1} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Misc/Instances/names false}

save_image {*}$options -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
