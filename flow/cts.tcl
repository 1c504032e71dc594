# Clock trees for clk, adc_clk and spi_sck, then setup and hold repair in both modes

source flow/scenes.tcl
open_scenes stitch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Macro clock pins
# A macro clock pin that shares its net with flops is taken off before the tree is built and hung
# on a leaf of the same tree afterwards, so that the macro is clocked with the flops beside it and
# not from a branch of macros that the tree builder balances on its own.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] ne "CLOCK" && ![string match *CLK [[$pin getMTerm] getName]]} continue
        set net [$pin getNet]
        if {$net eq "NULL"} continue
        set flops 0
        foreach sink [$net getITerms] {
            if {[$sink getIoType] ne "INPUT"} continue
            if {[[[$sink getInst] getMaster] isSequential] && ![[[$sink getInst] getMaster] isBlock]} {
                incr flops
            }
        }
        if {$flops == 0} continue
        lappend macro_clocks [list $pin [$net getName]]
        $pin disconnect
    }
}
puts "Clock tree: [llength $macro_clocks] macro clock pins taken off their nets"

# Tree
# Liberty limits every IHP cell to a fanout of 8, clock buffers too, so leaves hold 8 sinks at most.
# The skew bound keeps the tree builder from trading skew for slack, and leaves the registers at
# the ports within the 300 ps that sign-off allows around their mean. Sinks aim at the 150 ps
# clock-pin slew of sign-off.
build_clock_tree 8 0.25 0.15

# Hang each macro clock pin on the nearest leaf of its own tree with room for one more sink.
proc leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set sinks 0
        foreach pin [$net getITerms] {
            if {[$pin getIoType] ne "INPUT"} continue
            set cell [$pin getInst]
            set output [$cell findITerm X]
            if {[regexp {^sg13g2_buf_} [[$cell getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            } else {
                incr sinks
            }
        }
        if {$sinks} {
            lappend leaves [list $net $sinks]
        }
    }
    return $leaves
}

foreach entry $macro_clocks {
    lassign $entry pin root_name
    set root [$block findNet $root_name]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf [leaf_nets $root] {
        lassign $leaf net sinks
        if {$sinks >= 8} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    if {$best eq ""} {
        error "no leaf of $root_name has room for [[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
    $pin connect [lindex $best 0]
    puts [format "Clock tree: %s/%s on %s, %.0f um from its driver" [[$pin getInst] getName] \
        [[$pin getMTerm] getName] [[lindex $best 0] getName] [expr {[lindex $best 1] / double($dbu)}]]

    # A leaf that lies far from the pin gets a buffer next to the pin, so the long wire does not
    # slow the edges of the flops on that leaf.
    if {[lindex $best 1] > 60 * $dbu} {
        set outward [expr {[[$pin getInst] getOrient] eq "MX" ? 10.0 : -10.0}]
        insert_buffer -buffer_cell sg13g2_buf_4 \
            -load_pins [list "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] \
            -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu) + $outward}]] \
            -buffer_name macro_clock_buffer -net_name macro_clock
    }
}

# Constraints again, with the clocks propagated
# The clock-pin slew limit of sign-off (150 ps at the typical corner) is held at the slow corner here,
# so the repairs below also keep it where the tree builder missed.
set ::clock_tree_built 1
read_constraints
foreach mode {func shift} {
    set_mode $mode
    set_max_transition 0.15 -clock_path [all_clocks]
}
set_mode func
estimate_parasitics -placement
report_clock_latency -digits 3
report_clock_skew -digits 3
report_scenes

# Repair
# Hold into the SRAMs needs margin at the fast corner, where the macros' own hold times grow, so
# the whole design is repaired to 0.1 ns of hold slack.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
save_stage cts

# Reports
estimate_parasitics -placement
report_scenes
report_clock_latency -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
report_design_area

# Clock pins
# Slew at every clock pin of a register, gate or macro, read at the slow corner
set worst_slew 0.0
set worst_pin ""
set over 0
foreach pin [get_pins -hierarchical {*/CLK */A_CLK */A_BIST_CLK}] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > 0.15} {
        incr over
    }
}
puts [format "Clock tree: worst clock-pin slew %.3f ns at %s, %d pins over 0.150 ns" $worst_slew $worst_pin $over]
