# Clock trees below the clk trunk and for adc_clk and spi_sck, then setup and hold repair in both modes

source flow/scenes.tcl
open_scenes trunk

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

# Nets below the trunk
# The clk trunk up to the root gates, the test clock muxes and the ungated flops stands already, so
# the tree builder gets the nets behind every gate and mux, and behind any inverter on them.
set tree_nets {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set output ""
    if {$master eq "sg13g2_slgcp_1"} {
        set output [$inst findITerm GCLK]
    } elseif {[string match sg13g2_mux2_* $master]} {
        foreach input {A0 A1} {
            set net [[$inst findITerm $input] getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set output [$inst findITerm X]
            }
        }
    }
    if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend tree_nets [$output getNet]
    }
}
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
    foreach term [[lindex $tree_nets $index] getITerms] {
        if {![$term isInputSignal] || ![string match sg13g2_inv_* [[[$term getInst] getMaster] getName]]} continue
        set net [[[$term getInst] findITerm Y] getNet]
        if {$net ne "NULL" && [lsearch -exact $tree_nets $net] < 0} {
            lappend tree_nets $net
        }
    }
}

# Gates below gates
# A net that feeds another gate is built after the trees below that gate, so that the tree
# builder balances its own registers against them.
set parent_nets {}
set child_nets {}
foreach net $tree_nets {
    set parent 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [[[$term getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
            set parent 1
        }
    }
    if {$parent} {
        lappend parent_nets [$net getName]
    } else {
        lappend child_nets [$net getName]
    }
}
puts "Clock tree: [llength $tree_nets] nets below the trunk and the clock muxes, [llength $parent_nets] of them above other gates"
# Given nets, the builder takes the x16 buffer wherever a tree is large, whatever the list says,
# which cost 1% of the core and a third more clock power below the decoder gates. It is barred while
# the trees are built.
set_dont_use sg13g2_buf_16
build_clock_tree 8 0.25 0.15 $clock_tree_buffers $child_nets
build_clock_tree 8 0.25 0.15 $clock_tree_buffers $parent_nets
unset_dont_use sg13g2_buf_16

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

        # The trunk was sized in its own stage and is kept as built
        if {[$cell isDoNotTouch] || [$net isDoNotTouch]} continue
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

# Clock buffer sizes
# Given nets, the builder sizes the buffers of large trees up to the x8 cell, though the edges leave
# room. Each buffer of the trees below the trunk, and each one that the long nets took, steps down
# while every pin that it drives stays within the slew limit at the slow corner; a step that breaks
# it is taken back.
proc worst_load_slew {cell} {
    set worst 0.0
    foreach term [[[$cell findITerm X] getNet] getITerms] {
        if {[$term isInputSignal]} {
            set worst [expr {max($worst, [pin_slew $term])}]
        }
    }
    return $worst
}
set smaller_size {sg13g2_buf_2 sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4}
set larger_size {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8}
set tree_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf_|clock_split)} [$inst getName]] && ![$inst isDoNotTouch]} {
        lappend tree_cells $inst
    }
}
set held {}
set downsized 0
for {set pass 1} {$pass <= 4} {incr pass} {
    set smaller {}
    foreach cell $tree_cells {
        set master [[$cell getMaster] getName]
        if {![dict exists $smaller_size $master] || [dict exists $held [$cell getName]]} continue
        if {[worst_load_slew $cell] < 0.8 * $clock_slew_limit} {
            replace_cell [$cell getName] [dict get $smaller_size $master]
            lappend smaller $cell
        }
    }
    if {![llength $smaller]} break
    estimate_parasitics -placement
    set taken_back 0
    foreach cell $smaller {
        set over [expr {[worst_load_slew $cell] > $clock_slew_limit}]
        foreach term [$cell getITerms] {
            if {[$term isInputSignal] && [pin_slew $term] > $clock_slew_limit} {
                set over 1
            }
        }
        if {$over} {
            replace_cell [$cell getName] [dict get $larger_size [[$cell getMaster] getName]]
            dict set held [$cell getName] 1
            incr taken_back
        }
    }
    estimate_parasitics -placement
    incr downsized [expr {[llength $smaller] - $taken_back}]
}
set restored 0
foreach cell $tree_cells {
    set master [[$cell getMaster] getName]
    if {[dict exists $larger_size $master] && [worst_load_slew $cell] > $clock_slew_limit} {
        replace_cell [$cell getName] [dict get $larger_size $master]
        incr restored
    }
}
estimate_parasitics -placement
puts "Clock tree: $downsized steps down in the sizes of the trees' buffers, $restored taken back at the end"

# Latency balance
# The trunk reaches every root gate after about the same time, but the trees below the gates differ
# by over a nanosecond, from a lone macro to the decoder. Each gate whose registers are clocked
# early gets a chain of small buffers behind it, which runs only while the gate is open.
# Ungated flops are left out: a chain ahead of one would run in idle too, while their paths
# to later registers need hold buffers only on data that seldom changes. The energy detectors'
# gates are left out for the same reason, since they stay open in carrier sense. The test clock
# muxes, whose domains meet clk only in test mode, stay as they are.
set open_in_idle {*u_energy_gate*}
proc registers_below {term} {
    set registers {}
    set pending [list $term]
    while {[llength $pending]} {
        set term [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set cell [$term getInst]
        set master [$cell getMaster]
        if {[$master isBlock] || ([$master isSequential] && [$master getName] ne "sg13g2_slgcp_1")} {
            lappend registers [list $term [$master isBlock]]
            continue
        }
        foreach output [$cell getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lappend pending $load
                }
            }
        }
    }
    return $registers
}
proc latest_arrival {registers} {
    set latest 0.0
    foreach entry $registers {
        set pin [get_pins "[[[lindex $entry 0] getInst] getName]/[[[lindex $entry 0] getMTerm] getName]"]
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}

set balanced {}
foreach net [$block getNets] {
    if {![regexp {^clock_(tap|spine|branch)} [$net getName]]} continue
    foreach term [$net getITerms] {
        if {![$term isInputSignal] || [[[$term getInst] getMaster] getName] ne "sg13g2_slgcp_1"} continue
        if {[string match $open_in_idle [[$term getInst] getName]]} continue
        set registers [registers_below $term]
        set macro_only [expr {![llength [lsearch -all -index 1 $registers 0]]}]
        lappend balanced [list [$term getInst] $registers $macro_only]
    }
}

# An SRAM holds its inputs for up to 1.06 ns after its clock at the slow corner and 0.4 ns at the
# fast one, so macros are clocked a nanosecond ahead of the registers that feed them. Their
# setup times are negative, and their read data gains the same time.
set macro_lead 1.0
set delay_buffers 0
set tolerance 0.08
for {set round 1} {$round <= 40} {incr round} {
    set arrivals [lmap entry $balanced {latest_arrival [lindex $entry 1]}]
    if {$round == 1} {
        set target [tcl::mathfunc::max {*}$arrivals]
        foreach entry $balanced arrival $arrivals {
            puts [format "Clock tree: %.3f ns at the registers of %s" $arrival [[lindex $entry 0] getName]]
        }
    }
    set changes 0
    foreach entry $balanced arrival $arrivals {
        lassign $entry gate registers macro_only
        if {$target - ($macro_only ? $macro_lead : 0.0) - $arrival <= $tolerance} continue
        set gated [[$gate findITerm GCLK] getNet]
        set size [expr {[llength [$gated getITerms]] > 2 ? "sg13g2_buf_4" : "sg13g2_buf_1"}]
        lassign [$gate getLocation] x y
        insert_buffer -buffer_cell $size -net [$gated getName] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clock_delay -net_name clock_delay
        incr delay_buffers
        incr changes
    }
    if {!$changes} break
    foreach net [$block getNets] {
        if {[string match clock_delay* [$net getName]]} {
            $net setSigType CLOCK
        }
    }
    estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
set arrivals [lmap entry $balanced {latest_arrival [lindex $entry 1]}]
puts [format "Clock tree: %d root gates balanced to %.3f ns at the slow corner with %d delay buffers, earliest %.3f ns" \
    [llength $balanced] $target $delay_buffers [tcl::mathfunc::min {*}$arrivals]]
report_clock_latency -digits 3
report_clock_skew -digits 3
report_scenes

# Repair
# The macros are clocked ahead of their registers, so their inputs keep hold without a margin of
# their own. The 0.05 ns left covers the step from estimated to extracted wires.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.05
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
