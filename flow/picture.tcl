# Picture of the placed design, drawn from the DEF

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $build/place.def

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
save_image -resolution 2.0 [file dirname $build]/crowberry_rx_placed.png
