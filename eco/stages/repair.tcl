# ECO 1: timing of the changed chip on extracted wires, and repair where the change needs it

source flow/scenes.tcl
set ::clock_tree_built 1
open_scenes change

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
set_extraction_rules_file $platform/rcx_patterns.rules

# Before repair
extract_for_timing $platform/rcx_patterns.rules
puts "Before repair"
report_scenes

# Repair with a setup margin and no hold margin
# A hold margin would also buffer paths of 1.1 that meet hold by less than the margin in this
# extraction (0.02 ns put 74 buffers, nearly all on scan inputs of 1.1's registers), and the
# routed chip of 1.1 already holds at sign-off. The ECO's own paths are reported below.
# Cells of the base may neither be resized nor moved, so they are held as they are, and only the
# ECO's own gates and the buffers that repair adds can change.
remove_fillers
set held {}
foreach inst [$block getInsts] {
    if {[string match eco1_* [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set_dont_touch [get_cells *]
unset_dont_touch [get_cells eco1_*]
# One round: the second, a limit repair on the macros' output pins that no buffer can mend,
# stopped the router with an internal error on this layout. The setup margin is 0.45 ns: this
# extraction read 0.3 ns more setup slack than sign-off on a path of 1.1 whose decode net the new
# gates load (bus_addr to bus_rdata[14], +0.233 here and -0.072 at sign-off with 0.15 ns).
repair_routed $platform/rcx_patterns.rules 0.45 0.0 Metal5 1
unset_dont_touch [get_cells *]
foreach inst $held {
    $inst setPlacementStatus PLACED
}
filler_placement sg13g2_fill_*
global_connect
check_placement -verbose

# Reports
puts "Antennas: [check_antennas -report_file $build/repair_antennas.rpt] nets"
puts "Wiring: [check_routed_wiring] faults"
drt::check_drc -output_file $build/repair_check_drc.rpt
extract_for_timing $platform/rcx_patterns.rules
puts "After repair"
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
foreach scene {func_fast func_slow shift_fast} {
    puts "Hold into the changed endpoints, scene $scene"
    report_checks -scenes $scene -path_delay min -through [get_nets eco1_*] -group_path_count 5 -format end -digits 3
}
report_design_area

save_stage repair
