# Power grid: core ring, TopMetal straps, Metal5 straps over the SRAMs and Metal1 rails

source flow/settings.tcl
open_stage scan

set_voltage_domain -name CORE -power VDD -ground VSS

# Hot-spot options
# The defaults are the measures against the IR hot spots in the decoder street. The grid before
# them rebuilds with TM2_STRAP_WIDTH=10 STREET_TM1_STRAPS=0.
#   TM2_STRAP_WIDTH      TopMetal2 strap width (16 um)
#   TM1_STRAP_WIDTH      TopMetal1 strap width (4 um); above 4 um the via stacks down to Metal1
#                        keep 10 cuts, so that their landings stay 4 um wide. At 8 um the stacks
#                        beside the channel buffers' halos, where the rails end under the strap,
#                        broke TopVia1 cut spacing in 54 places.
#   STREET_TM1_STRAPS    1 puts a second TopMetal1 pair halfway between the others over the
#                        columns of the decoder banks, with its own via stacks down to the rails
proc grid_option {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Core grid
# TopMetal2 lines wider than 5 um must keep 5 um from a neighbour that they run beside for over
# 50 um, so every TopMetal2 ring and strap here that is wider than 5 um has 5 um or more beside it.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths {8.0 8.0} -spacings {5.0 5.0} \
    -core_offsets {4.0 4.0} -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
set tm1_strap_width [grid_option TM1_STRAP_WIDTH 4.0]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_strap_width -spacing 4.0 -pitch 60.0 -offset 20.0 \
    -extend_to_core_ring

# Street straps
# The extra pairs lie 30 um after the regular ones and cover the columns from the left edge of the
# leftmost decoder bank to the right edge of the rightmost one. They run the core's full height,
# since a stripe cannot stop at the street.
if {[grid_option STREET_TM1_STRAPS 1]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
    set lefts {}
    set rights {}
    foreach inst [$block getInsts] {
        if {![string match RM_IHPSG13_1P_256x* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        lappend lefts [expr {[$box xMin] / double($dbu)}]
        lappend rights [expr {[$box xMax] / double($dbu)}]
    }
    if {[llength $lefts] != 6} {
        error "expected 6 decoder banks for the street straps, found [llength $lefts]"
    }
    set left [tcl::mathfunc::min {*}$lefts]
    set right [tcl::mathfunc::max {*}$rights]
    set street_offset [expr {50.0 + 60.0 * ceil(($left - $core_x0 - 50.0) / 60.0)}]
    set street_pairs [expr {int(floor(($right - $core_x0 - $street_offset) / 60.0)) + 1}]
    puts [format "Grid: %d extra TopMetal1 pairs from x %.1f um over the decoder banks (%.1f to %.1f um)" \
        $street_pairs [expr {$core_x0 + $street_offset}] $left $right]
    add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_strap_width -spacing 4.0 -pitch 60.0 \
        -offset $street_offset -number_of_straps $street_pairs -extend_to_core_ring
}

# TopMetal2 carries no signal, so the strap width costs no routing. It grew from 6 to 10 um after
# the first IR maps, and to 16 um with the street measures; 20 um gave a larger drop.
add_pdn_stripe -grid core_grid -layer TopMetal2 -width [grid_option TM2_STRAP_WIDTH 16.0] -spacing 6.0 -pitch 60.0 \
    -offset 20.0 -extend_to_core_ring
if {$tm1_strap_width > 4.0} {
    add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 10
} else {
    add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
}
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
