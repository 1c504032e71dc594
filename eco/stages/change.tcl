# ECO 1: the changed cones into the routed chip of 1.1, placed in free sites and routed incrementally

source flow/settings.tcl
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(ECO_START_ODB)
read_sdc $::env(SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers
source $::env(ECO_PLAN)
set report [open $build/change_counts.txt w]

proc term_xy {term} {
    lassign [$term getAvgXY] found x y
    if {!$found} {
        lassign [[$term getInst] getLocation] x y
    }
    return [list $x $y]
}

# Leaf nets
# A leaf is a named cell's output or a gate that the base already has. Buffer trees hang below
# many leaves (scan_en, test_mode, clock gates), so the leaf's signal is taken from the buffered
# net nearest to the cells that read it, or from a net that already reaches the same instance.
# Nets that carry the same signal: the net itself and those behind buffers or inverter pairs
proc equivalent_nets {net} {
    set found [list $net]
    set seen [dict create $net 0]
    set queue [list [list $net 0]]
    while {[llength $queue] && [dict size $seen] < 8000} {
        set queue [lassign $queue entry]
        lassign $entry current inverted
        foreach term [$current getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[string match eco1_* [$inst getName]]} continue
            if {[string match sg13g2_buf_* $master]} {
                set flip $inverted
            } elseif {[string match sg13g2_inv_* $master]} {
                set flip [expr {!$inverted}]
            } else {
                continue
            }
            foreach out [$inst getITerms] {
                set next [$out getNet]
                if {![$out isOutputSignal] || $next eq "NULL" || [dict exists $seen $next]} continue
                dict set seen $next $flip
                lappend queue [list $next $flip]
                if {!$flip} {
                    lappend found $next
                }
            }
        }
    }
    return $found
}

proc net_driver_xy {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [term_xy $term]
        }
    }
    return {}
}

proc from_pad {net} {
    for {set step 0} {$step < 60} {incr step} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_IOPad* $master]} {
            return 1
        }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc leaf_net {leaf x y {owner ""}} {
    global block
    set kind [dict get $leaf kind]
    if {$kind eq "port"} {
        return [[$block findBTerm [dict get $leaf name]] getNet]
    }
    if {$kind eq "const"} {
        error "ECO: constant leaves are not handled"
    }
    set inst [$block findInst [dict get $leaf instance]]
    if {$inst eq "NULL"} {
        error "ECO: no instance [dict get $leaf instance] in the routed database"
    }
    set pin [dict get $leaf pin]
    if {[dict exists $leaf bit] && [dict get $leaf bit] ne "null"} {
        append pin "\[[dict get $leaf bit]\]"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "ECO: [dict get $leaf instance]/$pin is not connected"
    }
    set best $net
    set best_distance inf
    foreach candidate [equivalent_nets $net] {
        if {$owner ne ""} {
            foreach term [$candidate getITerms] {
                if {[$term getInst] eq $owner} {
                    return $candidate
                }
            }
        }
        set xy [net_driver_xy $candidate]
        if {![llength $xy]} continue
        set distance [expr {abs([lindex $xy 0] - $x) + abs([lindex $xy 1] - $y)}]
        if {$distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }

    # A test input (scan_en, test_mode) reaches the wrappers only through the weak buffers of its
    # pad's tree, far from the new loads, and a new load at the end of such a wire read 3.0 ns of
    # slew at the slow corner against the 2.5 ns limit. Timing repair does not see these nets, which
    # are constant in every timed mode, so such a leaf gets a tap buffer beside its driver.
    global dbu db added gate_xy tap_reach
    if {$best_distance > $tap_reach && [from_pad $best]} {
        set name "eco1_tap_[llength $added]"
        set tap [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] $name]
        [$tap findITerm A] connect $best
        set tapped [odb::dbNet_create $block "${name}_X"]
        [$tap findITerm X] connect $tapped
        lappend added $tap
        dict set gate_xy $name [net_driver_xy $best]
        puts [format "ECO: tap %s on %s, whose driver is %.0f um from the loads" $name [$best getName] \
            [expr {$best_distance / double($dbu)}]]
        return $tapped
    }
    return $best
}
set tap_reach [expr {150 * $dbu}]

# Where each group of endpoints lies
proc endpoint_term {endpoint} {
    global block
    set inst [$block findInst [dict get $endpoint instance]]
    if {$inst eq "NULL"} {
        error "ECO: no endpoint instance [dict get $endpoint instance]"
    }
    set pin [dict get $endpoint pin]
    if {[dict get $endpoint bit] ne "null"} {
        append pin "\[[dict get $endpoint bit]\]"
    }
    return [$inst findITerm $pin]
}

foreach endpoint [dict get $plan endpoints] {
    dict lappend group_points [dict get $endpoint group] [term_xy [endpoint_term $endpoint]]
}

remove_fillers
global_route -start_incremental

# New gates
set added {}
dict for {name gate} [dict get $plan gates] {
    set master [$db findMaster [dict get $gate cell]]
    set inst [odb::dbInst_create $block $master $name]
    lappend added $inst
}

# New nets, each named after its driver, and leaf nets chosen near the cells that read them
set touched_nets {}
set net_of {}
proc resolve_net {id x y {owner ""}} {
    global plan block net_of touched_nets
    if {[dict exists $net_of $id]} {
        return [dict get $net_of $id]
    }
    set entry [dict get $plan nets $id]
    if {[dict get $entry kind] eq "new"} {
        set name "[dict get $entry instance]_[dict get $entry pin]"
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
        }
    } else {
        set net [leaf_net $entry $x $y $owner]
    }
    dict set net_of $id $net
    lappend touched_nets $net
    return $net
}

dict for {name gate} [dict get $plan gates] {
    set inst [$block findInst $name]
    set group [dict get $gate group]
    set points [dict get $group_points $group]
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]
    dict set gate_xy $name [list $x $y]
    dict for {pin id} [dict get $gate pins] {
        [$inst findITerm $pin] connect [resolve_net $id $x $y]
    }
}

# Endpoints move to their new nets; the old ones lose a load
set moved_from {}
foreach endpoint [dict get $plan endpoints] {
    set term [endpoint_term $endpoint]
    set inst [$term getInst]
    lassign [term_xy $term] x y
    set net [resolve_net [dict get $endpoint net] $x $y $inst]
    set old [$term getNet]
    if {$old eq $net} continue

    # A chain of hold cells or buffers that serves this pin alone stays, and the new net drives
    # its head, so that the hold fixed in 1.1 is kept. Clock pins move onto their new net as they
    # are, since A_BIST_CLK must share the net of A_CLK.
    if {$old ne "NULL" && [$old getSigType] ne "CLOCK"} {
        set head ""
        set current $old
        while {[llength [$current getITerms]] == 2 && ![llength [$current getBTerms]]} {
            set driver ""
            foreach other [$current getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} break
            set head $driver
            set current [[$driver findITerm A] getNet]
            if {$current eq "NULL"} break
        }
        if {$head ne "" && $current ne "NULL"} {
            set head_input [$head findITerm A]
            $head_input disconnect
            lappend touched_nets $current
            lappend moved_from $current
            $head_input connect $net
            puts [format "ECO: %s/%s keeps its chain from %s, now driven by %s" [$inst getName] \
                [[$term getMTerm] getName] [$head getName] [$net getName]]
            continue
        }
    }
    if {$old ne "NULL"} {
        $term disconnect
        lappend touched_nets $old
        lappend moved_from $old
    }
    $term connect $net
    puts [format "ECO: %s/%s from %s to %s" [$inst getName] [[$term getMTerm] getName] \
        [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

# Dead logic
# Gates and buffers whose outputs nothing reads any more are removed, down to the named cells.
set removed {}
set dead_nets {}
set changed 1
while {$changed} {
    set changed 0
    foreach net $moved_from {
        if {[lsearch -exact $dead_nets $net] >= 0} continue
        set loads 0
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            } else {
                incr loads
            }
        }
        if {$loads || [llength [$net getBTerms]] || $driver eq ""} continue
        set master [[$driver getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|and|nand|or|nor|xor|xnor|a2|o2|mux|tie|dlygate)} $master]} continue
        set outputs_used 0
        foreach term [$driver getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [$term getNet] ne $net} {
                set outputs_used 1
            }
        }
        if {$outputs_used} continue
        foreach term [$driver getITerms] {
            set input [$term getNet]
            if {$input ne "NULL" && [$term isInputSignal]} {
                lappend moved_from $input
                lappend touched_nets $input
            }
        }
        lappend removed [list [$driver getName] $master]
        puts "ECO: removed [$driver getName] ($master)"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        lappend dead_nets $net
        set changed 1
    }
    set moved_from [lsort -unique $moved_from]
}

# Placement
# Only the new cells move in legalisation, into free sites near their loads.
foreach inst $added {
    lassign [dict get $gate_xy [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach inst $added {
    lassign [$inst getLocation] x y
    lassign [dict get $gate_xy [$inst getName]] want_x want_y
    puts [format "ECO: placed %s (%s) at %.2f %.2f, %.1f um from its aim" [$inst getName] \
        [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [expr {(abs($x - $want_x) + abs($y - $want_y)) / double($dbu)}]]
}

# Routing of every net whose pins changed
set rerouted 0
foreach net [lsort -unique $touched_nets] {
    if {[lsearch -exact $dead_nets $net] >= 0} continue
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
global_route -end_incremental
detailed_route -top_routing_layer Metal5 -output_drc $build/change_drc.rpt -verbose 1

filler_placement sg13g2_fill_*
global_connect
check_placement -verbose

# Counts for the record and the frozen check
puts $report "cells_added [llength $added]"
puts $report "cells_removed [llength $removed]"
puts $report "nets_rerouted $rerouted"
foreach entry $removed {
    puts $report "removed [lindex $entry 0] [lindex $entry 1]"
}
foreach inst $added {
    puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
close $report

puts "Antennas: [check_antennas -report_file $build/change_antennas.rpt] nets"
save_stage change
