# Engineering change on the routed chip: clock-pin slew at the typical corner

source flow/scenes.tcl
set ::clock_tree_built 1
open_scenes route {typ}
set_extraction_rules_file $platform/rcx_patterns.rules

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers

# Sign-off holds every register, gate and macro clock pin to 150 ps at the typical corner. The
# tree was built on estimated wires, so a few leaves come out slower once routed. Their drivers
# get the next drive strength, aiming 10 ps under the limit.
set slew_aim 0.140
set clock_pins [get_pins -hierarchical {*/CLK */A_CLK */A_BIST_CLK}]
set upsize {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8
            sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_4
            sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_16}

proc slow_clock_drivers {} {
    global clock_pins slew_aim block
    set drivers {}
    foreach pin $clock_pins {
        set slew [get_property $pin slew_max]
        if {$slew <= $slew_aim} continue
        set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
                if {[lsearch -exact $drivers $driver] < 0} {
                    lappend drivers $driver
                }
                puts [format "ECO: %s %.3f ns, driven by %s (%s)" [get_full_name $pin] $slew \
                    [$driver getName] [[$driver getMaster] getName]]
            }
        }
    }
    return $drivers
}

extract_for_timing $platform/rcx_patterns.rules
set drivers [slow_clock_drivers]
puts "ECO: [llength $drivers] clock drivers to upsize"

if {[llength $drivers]} {
    remove_fillers
    global_route -start_incremental

    # Only the resized cells may move in legalisation, so that the routing of the rest stands.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set touched {}
    foreach driver $drivers {
        set master [[$driver getMaster] getName]
        if {![dict exists $upsize $master]} {
            puts "ECO: $master of [$driver getName] has no larger size here, left as it is"
            continue
        }
        replace_cell [$driver getName] [dict get $upsize $master]
        $driver setPlacementStatus PLACED
        lappend touched $driver
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Every net on a resized cell is routed again.
    foreach inst $touched {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    detailed_route -top_routing_layer Metal5 -output_drc $build/eco_drc.rpt -verbose 1

    filler_placement sg13g2_fill_*
    global_connect
    check_placement -verbose
}

# Reports
extract_for_timing $platform/rcx_patterns.rules
set left [slow_clock_drivers]
puts "ECO: [llength $left] clock drivers still over $slew_aim ns at the typical corner"
puts "Antennas: [check_antennas -report_file $build/eco_antennas.rpt] nets"
puts "Wiring: [check_routed_wiring] faults"
drt::check_drc -output_file $build/eco_check_drc.rpt
report_design_area

save_stage eco
