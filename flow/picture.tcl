# Picture of the placed or the routed design, drawn from its DEF

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
set def $build/place.def
set picture [file dirname $build]/crowberry_rx_placed.png
if {[info exists ::env(PICTURE_DEF)]} {
    set def $::env(PICTURE_DEF)
    set picture $::env(PICTURE_PNG)
}
read_def $def

# The supply grid covers the whole core, so it is hidden to show the cells and macros. Cells are
# drawn only when they span a pixel or so, hence the width of 1600 pixels for a die of 3 mm.
save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $picture
