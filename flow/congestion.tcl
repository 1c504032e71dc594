# Global-route estimate of the placed design, for its congestion report only

source flow/settings.tcl
open_stage place

# Hold back 30% of each signal layer, as the router will need room for vias and repairs
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers 0.3
global_route -allow_congestion -congestion_report_file $build/congestion.rpt
