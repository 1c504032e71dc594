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

# A register left far from the rest of its leaf by the repairs after the tree hangs on a long
# wire, whose slew sign-off's extraction reads about a fifth higher than this one (0.135 ns here
# was 0.163 ns there). Such a pin gets a buffer of its own beside it, which a larger driver
# cannot replace.
set far_aim 0.115
set far_reach [expr {150 * [$block getDbUnitsPerMicron]}]

proc far_clock_pins {} {
    global clock_pins far_aim far_reach block
    set far {}
    foreach pin $clock_pins {
        set slew [get_property $pin slew_max]
        if {$slew <= $far_aim} continue
        set name [get_full_name $pin]
        set inst [$block findInst [file dirname $name]]
        if {$inst eq "NULL"} continue
        set term [$inst findITerm [file tail $name]]
        lassign [$term getAvgXY] found pin_x pin_y
        foreach other [[$term getNet] getITerms] {
            if {![$other isOutputSignal]} continue
            lassign [$other getAvgXY] found driver_x driver_y
            set distance [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]
            if {$distance > $far_reach} {
                lappend far [list $name $pin_x $pin_y]
                puts [format "ECO: %s %.3f ns, %.0f um from its driver %s" $name $slew \
                    [expr {$distance / double([$block getDbUnitsPerMicron])}] [[$other getInst] getName]]
            }
        }
    }
    return $far
}

extract_for_timing $platform/rcx_patterns.rules
set drivers [slow_clock_drivers]
puts "ECO: [llength $drivers] clock drivers to upsize"
set far_pins [far_clock_pins]
puts "ECO: [llength $far_pins] far clock pins to buffer"

if {[llength $drivers] || [llength $far_pins]} {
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
    set dbu [$block getDbUnitsPerMicron]
    foreach entry $far_pins {
        lassign $entry name pin_x pin_y
        set net_before [$block findNet [get_full_name [get_nets -of_objects [get_pins $name]]]]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $name] \
            -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
            -buffer_name far_clock_buffer -net_name far_clock
        foreach net [list $net_before [$block findNet [get_full_name [get_nets -of_objects [get_pins $name]]]]] {
            $net setSigType CLOCK
            foreach term [$net getITerms] {
                set cell [$term getInst]
                if {[string match far_clock_buffer* [$cell getName]] && [lsearch -exact $touched $cell] < 0} {
                    $cell setPlacementStatus PLACED
                    lappend touched $cell
                }
            }
        }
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
puts "ECO: [llength [far_clock_pins]] far clock pins still over $far_aim ns"
puts "Antennas: [check_antennas -report_file $build/eco_antennas.rpt] nets"
puts "Wiring: [check_routed_wiring] faults"
drt::check_drc -output_file $build/eco_check_drc.rpt
report_design_area

save_stage eco
