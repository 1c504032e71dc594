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
# Buffers only, up to the x8 size. Against the builder's own choice of inverters and x16 cells,
# this cut the estimated clock power in idle by a tenth, most of it in the ungated trunk, and
# left the skew lower.
set clock_tree_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
build_clock_tree 8 0.25 0.15 $clock_tree_buffers

# Macro clock pins back on the tree
# Each pin goes on the nearest leaf of its own tree that has room for one more pin. A leaf is a net
# that drives registers after an even number of inverters, so the macro is clocked on the same edge.
# The nets of buffers added here are never leaves, so no pin hangs behind another macro's buffer.
proc tree_leaves {root} {
    set leaves {}
    set pending [list [list $root 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net inversions
        set pending [lrange $pending 1 end]
        set loads 0
        set registers 0
        foreach pin [$net getITerms] {
            if {[$pin getIoType] ne "INPUT"} continue
            incr loads
            set cell [$pin getInst]
            set master [[$cell getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                set inverting [string match sg13g2_inv_* $master]
                set output [$cell findITerm [expr {$inverting ? "Y" : "X"}]]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$inversions + $inverting}]]
                }
            } elseif {[[$cell getMaster] isSequential]} {
                incr registers
            }
        }
        if {$registers && $inversions % 2 == 0} {
            lappend leaves [list $net $loads]
        }
    }
    return $leaves
}

set leaves_of {}
foreach entry $macro_clocks {
    lassign $entry pin root_name
    if {![dict exists $leaves_of $root_name]} {
        dict set leaves_of $root_name [tree_leaves [$block findNet $root_name]]
    }
}

foreach entry $macro_clocks {
    lassign $entry pin root_name
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    # Distance to the nearest pin of a leaf, where the new wire will join it
    set leaves [dict get $leaves_of $root_name]
    set best ""
    for {set index 0} {$index < [llength $leaves]} {incr index} {
        lassign [lindex $leaves $index] net loads
        if {$loads >= 8} continue
        foreach other [$net getITerms] {
            lassign [$other getAvgXY] found x y
            if {!$found} continue
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $index $distance $x $y]
            }
        }
    }
    if {$best eq ""} {
        error "no leaf of $root_name has room for [[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
    lassign $best index distance join_x join_y
    lassign [lindex $leaves $index] net loads
    dict set leaves_of $root_name [lreplace $leaves $index $index [list $net [expr {$loads + 1}]]]
    $pin connect $net
    puts [format "Clock tree: %s/%s on %s, %.0f um from its nearest pin" [[$pin getInst] getName] \
        [[$pin getMTerm] getName] [$net getName] [expr {$distance / double($dbu)}]]

    # A pin far from its leaf gets a buffer where the new wire leaves the leaf, so the long wire
    # loads that buffer and not the registers' leaf driver.
    if {$distance > 60 * $dbu} {
        insert_buffer -buffer_cell sg13g2_buf_4 \
            -load_pins [list "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] \
            -location [list [expr {$join_x / double($dbu)}] [expr {$join_y / double($dbu)}]] \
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

# Long clock nets
# The tree builder holds slew at the registers only, so its upper levels can leave one buffer on
# several hundred microns of wire. A clock net with an input over the limit at the slow corner gets a
# buffer halfway to each group of loads beyond the reach, or, with none so far out, a stronger
# driver. A driver that is already the strongest splits at half the distance to its farthest
# load instead. A net waits for its driver's own input to come within the limit for two
# rounds, so the upper levels are mended first and the lower ones are judged on their new edges.
set clock_slew_limit 0.15
set clock_reach [expr {300 * $dbu}]
set stronger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8}

proc pin_slew {term} {
    set pin [get_pins -quiet "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    if {$pin eq ""} {
        return 0.0
    }
    return [get_property $pin slew_max]
}

set split_buffers 0
set resized_drivers 0
set rounds 0
for {set round 1} {$round <= 6} {incr round} {
    set changes 0
    set round_worst 0.0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set loads {}
        set worst 0.0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
                continue
            }
            lappend loads $term
            set worst [expr {max($worst, [pin_slew $term])}]
        }
        if {$driver eq ""} continue
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]

        # A pad's edge is the pad's own, and a buffer on its short net into the core only adds
        # latency, which the SPI output timed at the pin pays in full.
        if {[[$cell getMaster] isBlock] || [string match PAD* [[$cell getMaster] getType]]} continue
        set round_worst [expr {max($round_worst, $worst)}]
        if {$worst <= $clock_slew_limit} continue
        set late 0
        foreach term [$cell getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"
                && [pin_slew $term] > $clock_slew_limit} {
                set late 1
            }
        }
        if {$late && $round <= 2} continue

        lassign [$driver getAvgXY] found driver_x driver_y
        set placed {}
        set farthest 0
        foreach term $loads {
            lassign [$term getAvgXY] found x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            lappend placed [list $term $x $y $distance]
            set farthest [expr {max($farthest, $distance)}]
        }
        if {$farthest <= $clock_reach && [dict exists $stronger $master]} {
            replace_cell [$cell getName] [dict get $stronger $master]
            incr resized_drivers
            incr changes
            continue
        }
        set reach [expr {$farthest > $clock_reach ? $clock_reach : $farthest / 2}]
        set far {}
        foreach entry $placed {
            if {[lindex $entry 3] > $reach} {
                lappend far $entry
            }
        }

        # Far loads in groups around the farthest one left
        set far [lsort -real -decreasing -index 3 $far]
        while {[llength $far]} {
            lassign [lindex $far 0] term far_x far_y
            set group {}
            set rest {}
            foreach entry $far {
                lassign $entry term x y
                if {abs($x - $far_x) + abs($y - $far_y) <= $reach && [llength $group] < 8} {
                    lappend group $entry
                } else {
                    lappend rest $entry
                }
            }
            set far $rest
            set sum_x 0.0
            set sum_y 0.0
            set pins {}
            foreach entry $group {
                lassign $entry term x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
            }
            set middle_x [expr {($driver_x + $sum_x / [llength $group]) / 2.0 / $dbu}]
            set middle_y [expr {($driver_y + $sum_y / [llength $group]) / 2.0 / $dbu}]
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $middle_x $middle_y] \
                -buffer_name clock_split -net_name clock_split
            incr split_buffers
            incr changes
        }
    }
    if {!$changes} break
    incr rounds
    foreach net [$block getNets] {
        if {[string match clock_split* [$net getName]]} {
            $net setSigType CLOCK
        }
    }
    detailed_placement
    estimate_parasitics -placement
}
puts [format "Clock tree: %d buffers on long clock nets, %d drivers made stronger, in %d rounds; worst clock-net input %.3f ns" \
    $split_buffers $resized_drivers $rounds $round_worst]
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
