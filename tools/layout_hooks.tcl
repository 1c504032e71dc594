# Layout steps that use commands or options of laypnr's own, called by name from flow/

# Clock tree: laypnr bounds skew and sink slew in the tree builder itself. Given nets, it builds
# trees on those alone and leaves the cells above them as they are.
proc build_clock_tree {cluster skew slew buffers {nets {}}} {
    set options {}
    if {[llength $nets]} {
        lappend options -clk_nets $nets
    }
    clock_tree_synthesis -sink_clustering_size $cluster -max_skew $skew -max_slew $slew -buf_list $buffers {*}$options
}

# Timing on extracted wires, for reports
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# Repair of a routed design: setup, hold and limits on extracted parasitics, rerouting what it
# changes and undoing rounds that lose. rounds bounds the rounds of repair (the tool's default
# when empty).
proc repair_routed {rules setup_margin hold_margin top_layer {rounds {}}} {
    set extra {}
    if {$rounds ne {}} {
        set extra [list -rounds $rounds]
    }
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -route_args [list -top_routing_layer $top_layer] {*}$extra
}

# Opens, dead ends and loops of the routed metal
proc check_routed_wiring {} {
    return [check_wiring]
}
