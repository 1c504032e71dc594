# Global route, repair on routed wires and antenna repair

source flow/scenes.tcl
set ::clock_tree_built 1
open_scenes cts

set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# Clock nets above the registers, the trunk first among them, go on Metal4 and Metal5. In the street
# and the bands the grid leaves both free (its Metal5 straps lie over the SRAM strips alone), and
# Metal5 has half the capacitance per micron of the layers below, so the trunk switches less.
set_routing_layers -clock Metal4-Metal5

# Layer capacity
# Metal2 carries most pin access and crowds first, so it is held back hardest. These shares routed
# IHP designs of this size in less than half the time of one flat share.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_route -congestion_report_file $build/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes

# Repair on routed wires
# The repairs run inside an incremental route, so that only the nets they touch are routed again.
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt_congestion_repaired.rpt

# Antennas
# The diode cell is barred from synthesis and placement, and placed here only where a net needs it.
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
global_route -end_incremental
check_placement -verbose
puts "Antennas: [check_antennas -report_file $build/grt_antennas.rpt] nets left on global routes"

global_connect
estimate_parasitics -global_routing
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
report_design_area

save_stage grt
