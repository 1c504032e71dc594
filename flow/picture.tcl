# Picture of the placed design, drawn from the DEF

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $build/place.def

# The supply grid covers the whole core, so it is hidden to show the cells and macros. Cells are
# drawn only when they span a pixel or so, hence the width of 1600 pixels for a die of 3 mm.
save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    [file dirname $build]/crowberry_rx_placed.png
