# Synthesis of crowberry_rx at the slow corner, run as: gatesyn tools/synth.tcl
# Inputs come from the environment that tools/tools.mk sets up.

set top $::env(TOP)
set out_dir $::env(SYNTH_DIR)
set lanes $::env(LANES)

set_thread_count $::env(THREADS)

# Libraries
# The standard cells come first because the first Liberty file sets the time unit.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# Cells that must not be inferred
# Pads, corners and I/O fillers are instantiated only by the pad wrappers. The kit's clock gates
# and the scan flops are kept out of inferred logic: gates come from the clock_gate wrapper and
# scan flops from the swap after the floorplan.
set_dont_use {
    sg13g2_IOPad*
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_* sg13g2_sdfrbpq_*
    sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# Registers
# Keep every register of the RTL under its own name, also constant and equal ones, so that the
# sign-off's register-by-register comparison and the scan chains see the RTL's flops.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Design
set files {}
foreach file $::env(RTL_FILES) {
    lappend files $file
}
# Lane count
# DECODER_LANES is set on the top if the top declares it, else on the rx_core instance that
# passes it down, through a configuration written beside the netlist.
set parameters {}
if {$lanes ne ""} {
    set top_text ""
    set core_instance ""
    foreach file $files {
        set handle [open $file]
        set text [read $handle]
        close $handle
        if {[regexp "module\\s+$top\\y" $text]} {
            set top_text $text
            regexp {rx_core\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} $text -> core_instance
        }
    }
    if {[regexp {parameter[^;]*\yDECODER_LANES\y} [lindex [split $top_text ";"] 0]]} {
        lappend parameters -parameter DECODER_LANES=$lanes
    } elseif {$core_instance ne ""} {
        set config $out_dir/lanes_config.sv
        set handle [open $config w]
        puts $handle "config lanes_config;"
        puts $handle "  design $top;"
        puts $handle "  instance $top.$core_instance use #(.DECODER_LANES($lanes));"
        puts $handle "endconfig"
        close $handle
        lappend files $config
        lappend parameters -config lanes_config
    } else {
        error "LANES=$lanes, but neither $top nor an rx_core instance in it takes DECODER_LANES"
    }
}
read_rtl -top $top {*}$parameters {*}$files

# Constraints
# The functional mode is the main one. Its SDC sources the shared board file from constraints/
read_sdc -read_dir constraints $::env(SYNTH_SDC)

# Instantiated clock gates stay, also where their enable is constant, and so do pads whose core
# side nothing reads yet (scan_in until the chains are stitched).
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_IOPad*"]

synthesize -stages $out_dir/stages

# Results
write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 20 > $out_dir/estimate.txt
