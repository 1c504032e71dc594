# Detailed route on Metal1 to Metal5, then fill cells

source flow/scenes.tcl
set ::clock_tree_built 1
open_scenes grt

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers

# Nothing is routed above Metal5, because TopMetal1 and TopMetal2 belong to the supply grid.
detailed_route -top_routing_layer Metal5 -output_drc $build/route_drc.rpt -verbose 1

# Repair on extracted wires
# Extraction adds the bond pads' metal to every pad net (about 1.6 pF), so the board driver gives
# the inputs slow edges that placement did not see, and the paths from rst_n lose over a nanosecond.
# The rules give nominal capacitance and sign-off times the slow corner with 12% more, hence the
# setup margin of 0.15 ns. Hold keeps the 0.05 ns of the earlier stages.
set_extraction_rules_file $platform/rcx_patterns.rules
repair_routed $platform/rcx_patterns.rules 0.15 0.05 Metal5

# Fill
# Plain fill cells only: the kit's decap cells break rule M1.b beside some cells.
filler_placement sg13g2_fill_*
global_connect
check_placement -verbose

# Reports
puts "Antennas: [check_antennas -report_file $build/route_antennas.rpt] nets"
puts "Wiring: [check_routed_wiring] faults"
drt::check_drc -output_file $build/route_check_drc.rpt
extract_for_timing $platform/rcx_patterns.rules
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
report_design_area

save_stage route
