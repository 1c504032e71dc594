# Placement: global placement, electrical repair, root clock gates, detailed placement and timing

source flow/settings.tcl
open_stage grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells

# Signals use Metal2 to Metal5. Metal1 carries the rails and the cells' own pins, and nothing
# above Metal5 is used for signals because the grid owns TopMetal1 and TopMetal2.
set_routing_layers -signal $signal_layers

# Tie cells
# Each constant input gets its own tie cell next to it.
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI

# Global placement
# A target density of 0.6 keeps the bands between the macro strips loose enough for the tree and
# the repair buffers that follow.
global_placement -density 0.6 -timing_driven -routability_driven

# Electrical repair
estimate_parasitics -placement
repair_design

# Root clock gates
# Each clock gate that opens a whole domain (a channel's demodulator, the decoder) is moved to the
# centroid of the flops that it clocks, so that the tree below it starts in the middle of its
# domain and not next to the clock pad. Gates of a single macro stay by their macro.
set least_domain 32
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set xs {}
    set ys {}
    foreach sink [$gated getITerms] {
        set cell [$sink getInst]
        if {$cell eq $inst} continue
        if {[[$cell getMaster] isBlock]} {
            set xs {}
            break
        }
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < $least_domain} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    puts [format "Placed: clock gate %s at (%.1f, %.1f) for %d flops" [$inst getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $xs]]
}

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Timing at the slow corner, functional mode, ideal clocks
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    > $build/place_timing.txt
report_checks -path_delay min -group_path_count 3 -digits 3 >> $build/place_timing.txt

save_stage place

# Netlist of the placed design, for the equivalence check
write_verilog $build/place.v
