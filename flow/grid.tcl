# Power grid: core ring, TopMetal straps, Metal5 straps over the SRAMs and Metal1 rails

source flow/settings.tcl
open_stage scan

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal2 lines wider than 5 um must keep 5 um from a neighbour that they run beside for over
# 50 um, so every TopMetal2 ring and strap here that is wider than 5 um has 5 um or more beside it.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths {8.0 8.0} -spacings {5.0 5.0} \
    -core_offsets {4.0 4.0} -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 60.0 -offset 20.0 \
    -extend_to_core_ring
# The TopMetal2 straps are 10 um wide since the first IR maps, whose worst drop lay in the
# decoder street at the core's centre (6 um then; TM2_STRAP_WIDTH=6 rebuilds those maps).
# TopMetal2 carries no signal, so the width costs no routing.
set tm2_strap_width 10.0
if {[info exists ::env(TM2_STRAP_WIDTH)] && $::env(TM2_STRAP_WIDTH) ne ""} {
    set tm2_strap_width $::env(TM2_STRAP_WIDTH)
}
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $tm2_strap_width -spacing 6.0 -pitch 60.0 -offset 20.0 \
    -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grid
# The macros' VDD!, VDDARRAY! and VSS! pins run upright on Metal4 and block Metal1 to Metal4, so
# horizontal Metal5 straps cross them and carry the supply up to TopMetal1.
define_pdn_grid -name sram_grid -macro -cells $sram_masters -halo {4.0 4.0 4.0 4.0} -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width 3.0 -spacing 3.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

save_stage grid
