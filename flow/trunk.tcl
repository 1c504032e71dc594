# Clock trunk of clk: a spine along the street from the clock pad, branches to the root gates,
# the test clock muxes and the ungated flops, and a feed through a bank-row gap into each band

source flow/settings.tcl
open_stage stitch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells

# Ideal clock nets get no wire estimate, so the trunk is sized with the clocks propagated.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Trunk geometry
# Repeaters stand at most 400 um apart, a reach at which an x8 buffer keeps the 150 ps clock-pin
# slew at the slow corner on estimated clock wires; the sizes are chosen afterwards. Sinks within 60 um share a tap buffer, eight at most
# by the library's fanout limit.
set reach [expr {400 * $dbu}]
set tap_radius [expr {60 * $dbu}]
set fanout 8
set mouth [expr {15 * $dbu}]
set trunk_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set slew_limit 0.15

# Clock pad and root net
set root ""
foreach term [[[$block findBTerm clk] getNet] getITerms] {
    set output [[$term getInst] findITerm p2c]
    if {$output ne "NULL"} {
        set pad [$term getInst]
        set root [$output getNet]
    }
}
if {$root eq ""} {
    error "no input pad drives the core from port clk"
}
lassign [[$pad findITerm p2c] getAvgXY] found pad_x pad_y

set sinks {}
foreach term [$root getITerms] {
    if {![$term isInputSignal]} continue
    lassign [$term getAvgXY] found x y
    lappend sinks [list "[[$term getInst] getName]/[[$term getMTerm] getName]" $x $y]
}
puts "Trunk: [llength $sinks] sinks on [$root getName] from [$pad getName]"

# Macro rows and the bands between them
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    if {[$box xMin] < $core_x0 || [$box xMax] > $core_x1} continue
    lappend spans [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
}
set rows {}
foreach span [lsort -integer -index 0 $spans] {
    lassign $span y0 y1 x0 x1
    if {[llength $rows] && $y0 < [lindex $rows end 1]} {
        lassign [lindex $rows end] row_y0 row_y1 row_xs
        set rows [lreplace $rows end end [list $row_y0 [expr {max($row_y1, $y1)}] [concat $row_xs [list [list $x0 $x1]]]]]
    } else {
        lappend rows [list $y0 $y1 [list [list $x0 $x1]]]
    }
}
set bands {}
set floor [$core yMin]
foreach row $rows {
    if {[lindex $row 0] > $floor} {
        lappend bands [list $floor [lindex $row 0]]
    }
    set floor [lindex $row 1]
}
if {$floor < [$core yMax]} {
    lappend bands [list $floor [$core yMax]]
}

proc band_of {y} {
    global bands
    set best 0
    set best_distance ""
    for {set index 0} {$index < [llength $bands]} {incr index} {
        lassign [lindex $bands $index] y0 y1
        set distance [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    return $best
}

# Gaps of the row between two neighbouring bands, as x intervals at least 20 um wide
proc row_gaps {band_a band_b} {
    global bands rows core_x0 core_x1 dbu
    set low [lindex $bands [expr {min($band_a, $band_b)}] 1]
    foreach row $rows {
        if {[lindex $row 0] != $low} continue
        set gaps {}
        set left $core_x0
        foreach interval [lsort -integer -index 0 [lindex $row 2]] {
            lassign $interval x0 x1
            if {$x0 - $left >= 20 * $dbu} {
                lappend gaps [list $left $x0]
            }
            set left [expr {max($left, $x1)}]
        }
        if {$core_x1 - $left >= 20 * $dbu} {
            lappend gaps [list $left $core_x1]
        }
        return [list [lindex $row 0] [lindex $row 1] $gaps]
    }
    error "bands $band_a and $band_b are not neighbours"
}

# Taps
# Sinks are grouped from the west, each group around its westmost sink. A lone sink is its own tap.
proc group_sinks {points} {
    global tap_radius fanout
    set groups {}
    set points [lsort -integer -index 1 $points]
    while {[llength $points]} {
        lassign [lindex $points 0] name seed_x seed_y
        set near {}
        foreach point $points {
            lassign $point name x y
            set distance [expr {max(abs($x - $seed_x), abs($y - $seed_y))}]
            if {$distance <= 2 * $tap_radius} {
                lappend near [list $point $distance]
            }
        }
        set group {}
        foreach entry [lrange [lsort -integer -index 1 $near] 0 [expr {$fanout - 1}]] {
            lappend group [lindex $entry 0]
        }
        set rest {}
        foreach point $points {
            if {[lsearch -exact $group $point] < 0} {
                lappend rest $point
            }
        }
        set points $rest
        lappend groups $group
    }
    return $groups
}

proc dict_list {values key} {
    if {[dict exists $values $key]} {
        return [dict get $values $key]
    }
    return {}
}

# The tree is planned as nodes first: each node has a place, a parent and its loads. Node 0 is the pad.
set nodes [dict create 0 [list pad $pad_x $pad_y -1]]
set next_node 1
proc add_node {kind x y parent} {
    global nodes next_node
    set node $next_node
    incr next_node
    dict set nodes $node [list $kind $x $y $parent]
    return $node
}

# Points from one end of a straight run to the other, at most a reach apart, without the start
proc run_points {from to} {
    global reach
    set length [expr {abs($to - $from)}]
    set count [expr {max(1, int(ceil(double($length) / $reach)))}]
    set points {}
    for {set step 1} {$step <= $count} {incr step} {
        lappend points [expr {round($from + ($to - $from) * double($step) / $count)}]
    }
    return $points
}

# Sinks by band, and each band's taps
set street [band_of $pad_y]
set band_taps [dict create]
foreach sink $sinks {
    dict lappend band_sinks [band_of [lindex $sink 2]] $sink
}
dict for {band points} $band_sinks {
    set taps {}
    foreach group [group_sinks $points] {
        set sum_x 0
        set sum_y 0
        foreach point $group {
            set sum_x [expr {$sum_x + [lindex $point 1]}]
            set sum_y [expr {$sum_y + [lindex $point 2]}]
        }
        lappend taps [list $group [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
    dict set band_taps $band $taps
}

# Spine of a band: a horizontal run at height y from the feed at x_feed out to each end, with
# stops evenly spaced at most a reach apart
proc build_spine {y x_feed feed west east} {
    set spine [dict create $x_feed $feed]
    foreach end [list $west $east] {
        set parent $feed
        if {$end == $x_feed} continue
        foreach point [run_points $x_feed $end] {
            set parent [add_node spine $point $y $parent]
            dict set spine $point $parent
        }
    }
    return $spine
}

proc nearest_stop {spine x} {
    set best ""
    dict for {stop node} $spine {
        if {$best eq "" || abs($stop - $x) < abs($best - $x)} {
            set best $stop
        }
    }
    return $best
}

# Branch from a spine stop at (x0, y0) to (x1, y1): a turn at (x1, y0) where the stop lies far
# aside, then stops at most a reach apart and at the given forced heights on the way. A stop that
# would fall inside a macro row moves to the row's far side.
proc build_branch {x0 y0 x1 y1 parent forced {row {}}} {
    global reach
    set branch {}
    if {abs($x1 - $x0) > $reach / 3} {
        set parent [add_node branch $x1 $y0 $parent]
        lappend branch [list $parent $x1 $y0]
    }
    set y $y0
    set heights {}
    foreach height $forced {
        if {($height - $y0) * ($y1 - $y0) > 0 && abs($height - $y0) < abs($y1 - $y0)} {
            lappend heights $height
        }
    }
    lappend heights $y1
    foreach height [lsort -integer [expr {$y1 > $y0 ? "-increasing" : "-decreasing"}] $heights] {
        foreach point [run_points $y $height] {
            if {[llength $row] && $point > [lindex $row 0] && $point < [lindex $row 1]} {
                set point [lindex $row 2]
            }
            set parent [add_node branch $x1 $point $parent]
            lappend branch [list $parent $x1 $point]
        }
        set y $height
    }
    return $branch
}

# Street spine
# It runs at the pad's height from the core's east edge, which the pad faces, to the last branch west.
lassign [lindex $bands $street] street_y0 street_y1
set spine_y [expr {min(max($pad_y, $street_y0 + $mouth), $street_y1 - $mouth)}]
set entry_x [expr {$core_x1 - $mouth}]
set entry [add_node spine $entry_x $spine_y 0]

# Branches off the street spine: taps too far from it, grouped by side and by x within a reach
set far_taps {}
set near_taps {}
foreach tap [dict get $band_taps $street] {
    if {abs([lindex $tap 2] - $spine_y) > $reach / 2} {
        lappend far_taps $tap
    } else {
        lappend near_taps $tap
    }
}
set branches {}
foreach side {1 -1} {
    set side_taps {}
    foreach tap $far_taps {
        if {([lindex $tap 2] - $spine_y) * $side > 0} {
            lappend side_taps $tap
        }
    }
    set side_taps [lsort -integer -index 1 $side_taps]
    while {[llength $side_taps]} {
        set first_x [lindex $side_taps 0 1]
        set members {}
        set rest {}
        foreach tap $side_taps {
            if {[lindex $tap 1] - $first_x <= $reach / 2} {
                lappend members $tap
            } else {
                lappend rest $tap
            }
        }
        set side_taps $rest
        set xs [lsort -integer [lmap tap $members {lindex $tap 1}]]
        set far_y [lindex [lsort -integer [lmap tap $members {lindex $tap 2}]] [expr {$side > 0 ? "end" : 0}]]
        lappend branches [list [lindex $xs [expr {[llength $xs] / 2}]] $far_y]
    }
}

# Feeds into the other bands, each through the gap of the row in between nearest to its taps
set feeds {}
dict for {band taps} $band_taps {
    if {$band == $street} continue
    if {abs($band - $street) != 1} {
        error "clock sinks in band $band, which does not border the street"
    }
    set xs [lsort -integer [lmap tap $taps {lindex $tap 1}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    lassign [row_gaps $band $street] row_y0 row_y1 gaps
    set best ""
    foreach gap $gaps {
        lassign $gap x0 x1
        set gap_x [expr {min(max($middle, $x0 + $mouth), $x1 - $mouth)}]
        if {$best eq "" || abs($gap_x - $middle) < abs($best - $middle)} {
            set best $gap_x
        }
    }
    lappend feeds [list $band $best $row_y0 $row_y1 $xs]
}

# Street spine, out to the westmost tap or feed, then the branches and feeds from its stops
set west_x [lindex [lsort -integer [concat [lmap tap [dict get $band_taps $street] {lindex $tap 1}] [lmap feed $feeds {lindex $feed 1}]]] 0]
set street_spine [build_spine $spine_y $entry_x $entry $west_x $entry_x]

set attach_points {}
dict for {x node} $street_spine {
    lappend attach_points [list $node $street $x $spine_y]
}
set reaches [dict create]
foreach branch $branches {
    lassign $branch x far_y
    set stop [nearest_stop $street_spine $x]
    set side [expr {$far_y > $spine_y ? 1 : -1}]
    if {![dict exists $reaches $stop,$side] || abs($far_y - $spine_y) > abs([dict get $reaches $stop,$side] - $spine_y)} {
        dict set reaches $stop,$side $far_y
    }
}
dict for {key far_y} $reaches {
    set stop [lindex [split $key ,] 0]
    foreach point [build_branch $stop $spine_y $stop $far_y [dict get $street_spine $stop] {}] {
        lappend attach_points [list [lindex $point 0] $street [lindex $point 1] [lindex $point 2]]
    }
}
foreach feed $feeds {
    lassign $feed band gap_x row_y0 row_y1 xs
    lassign [lindex $bands $band] band_y0 band_y1
    set taps [dict get $band_taps $band]
    set ys [lsort -integer [lmap tap $taps {lindex $tap 2}]]
    set band_y [expr {min(max([lindex $ys [expr {[llength $ys] / 2}]], $band_y0 + $mouth), $band_y1 - $mouth)}]
    set near_mouth [expr {$band > $street ? $row_y0 - $mouth : $row_y1 + $mouth}]
    set far_mouth [expr {$band > $street ? $row_y1 + $mouth : $row_y0 - $mouth}]
    set stop [nearest_stop $street_spine $gap_x]
    set path [build_branch $stop $spine_y $gap_x $band_y [dict get $street_spine $stop] [list $near_mouth] \
        [list $row_y0 $row_y1 $far_mouth]]
    set band_spine [build_spine $band_y $gap_x [lindex $path end 0] [lindex $xs 0] [lindex $xs end]]
    dict for {x node} $band_spine {
        lappend attach_points [list $node $band $x $band_y]
    }
    puts [format "Trunk: band %d fed through the gap at x %.1f um, spine at y %.1f um" $band \
        [expr {$gap_x / double($dbu)}] [expr {$band_y / double($dbu)}]]
}

# Each tap hangs on the nearest stop of its own band that has room
set children [dict create]
dict for {node entry} $nodes {
    set parent [lindex $entry 3]
    if {$parent >= 0} {
        dict lappend children $parent $node
    }
}
set tap_loads [dict create]
dict for {band taps} $band_taps {
    foreach tap $taps {
        lassign $tap group tap_x tap_y
        set best ""
        foreach point $attach_points {
            lassign $point node point_band x y
            if {$point_band != $band} continue
            set used [expr {[llength [dict_list $children $node]] + [llength [dict_list $tap_loads $node]]}]
            if {$used >= $fanout} continue
            set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $node $distance]
            }
        }
        if {$best eq ""} {
            error "no trunk stop has room for a tap at ($tap_x, $tap_y)"
        }
        dict lappend tap_loads [lindex $best 0] $tap
    }
}

# Stops that feed nothing are dropped, from the ends inwards
set dropped 1
while {$dropped} {
    set dropped 0
    dict for {node entry} $nodes {
        if {$node == 0} continue
        if {[llength [dict_list $children $node]] || [dict exists $tap_loads $node]} continue
        set parent [lindex $entry 3]
        dict set children $parent [lsearch -all -inline -exact -not [dict get $children $parent] $node]
        set nodes [dict remove $nodes $node]
        set dropped 1
    }
}

# Buffers, from the taps up to the pad
# insert_buffer takes load pins that sit on one net, so each buffer is made once all of its loads
# hang on the root net, children before parents.
set trunk_cells {}
proc make_buffer {pins x y name} {
    global dbu trunk_cells
    set cell [get_full_name [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name $name]]
    lappend trunk_cells $cell
    return "$cell/A"
}

set input_of [dict create]
proc realize {node} {
    global nodes children tap_loads input_of
    set pins {}
    foreach child [dict_list $children $node] {
        lappend pins [realize $child]
    }
    foreach tap [dict_list $tap_loads $node] {
        lassign $tap group tap_x tap_y
        if {[llength $group] == 1} {
            lappend pins [lindex $group 0 0]
        } else {
            lappend pins [make_buffer [lmap point $group {lindex $point 0}] $tap_x $tap_y clock_tap]
        }
    }
    if {$node == 0} {
        return
    }
    lassign [dict get $nodes $node] kind x y
    return [make_buffer $pins $x $y clock_$kind]
}
realize 0

# The plan, one stop a line: place, parent and the sinks of each of its taps
dict for {node entry} $nodes {
    lassign $entry kind x y parent
    puts [format "Trunk: stop %3d %-6s at (%7.1f, %7.1f) from %3d, taps of %s sinks" $node $kind \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $parent \
        [join [lmap tap [dict_list $tap_loads $node] {llength [lindex $tap 0]}] ,]]
}

foreach net [$block getNets] {
    if {[regexp {^clock_(tap|spine|branch)} [$net getName]]} {
        $net setSigType CLOCK
    }
}
detailed_placement
estimate_parasitics -placement

# Sizes
# Every tap buffer starts at the x8 size and steps down while each pin that the trunk drives stays
# within the slew limit at the slow corner. A smaller buffer loads its parent less and switches
# less capacitance of its own. The stops along the spines and branches stay at x8, because each
# of them adds its delay to every register behind it, and the trees below the gates are balanced
# up to the latest one.
proc trunk_loads {cell} {
    global block
    set pins {}
    foreach term [[[[$block findInst $cell] findITerm X] getNet] getITerms] {
        if {[$term isInputSignal]} {
            lappend pins [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
        }
    }
    return $pins
}
proc worst_load_slew {cell} {
    set worst 0.0
    foreach pin [trunk_loads $cell] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

set size_of [dict create]
set held {}
foreach cell $trunk_cells {
    dict set size_of $cell 3
    if {![string match clock_tap* $cell]} {
        lappend held $cell
    }
}
for {set pass 1} {$pass <= 8} {incr pass} {
    set smaller {}
    foreach cell $trunk_cells {
        set size [dict get $size_of $cell]
        if {$size > 0 && [lsearch -exact $held $cell] < 0 && [worst_load_slew $cell] < 0.8 * $slew_limit} {
            replace_cell $cell [lindex $trunk_sizes [expr {$size - 1}]]
            dict set size_of $cell [expr {$size - 1}]
            lappend smaller $cell
        }
    }
    if {![llength $smaller]} break
    estimate_parasitics -placement

    # A step that left any trunk pin over the limit is taken back
    set taken_back 0
    foreach cell $trunk_cells {
        if {[worst_load_slew $cell] <= $slew_limit} continue
        foreach suspect [list $cell {*}[lmap pin [trunk_loads $cell] {get_full_name [get_cells -of_objects $pin]}]] {
            if {[lsearch -exact $smaller $suspect] >= 0} {
                set size [expr {[dict get $size_of $suspect] + 1}]
                replace_cell $suspect [lindex $trunk_sizes $size]
                dict set size_of $suspect $size
                set smaller [lsearch -all -inline -exact -not $smaller $suspect]
                lappend held $suspect
                incr taken_back
            }
        }
    }
    if {$taken_back} {
        estimate_parasitics -placement
    }
    puts "Trunk: sizing pass $pass, [llength $smaller] buffers smaller, $taken_back steps taken back"
}

# A stop that drives a long spine segment and branches besides can stay over the limit at the x8
# size, and takes the x16 cell
set stronger 0
foreach cell $trunk_cells {
    if {[dict get $size_of $cell] == 3 && [worst_load_slew $cell] > $slew_limit} {
        replace_cell $cell sg13g2_buf_16
        dict set size_of $cell 4
        incr stronger
    }
}
if {$stronger} {
    estimate_parasitics -placement
}

# The trunk is kept as built by the tree builder and the repairs
foreach cell $trunk_cells {
    set_dont_touch $cell
    set_dont_touch [get_full_name [get_nets -of_objects [get_pins $cell/X]]]
}
detailed_placement
estimate_parasitics -placement

# Report
set worst 0.0
set counts [dict create]
foreach cell $trunk_cells {
    set worst [expr {max($worst, [worst_load_slew $cell])}]
    dict incr counts [lindex $trunk_sizes [dict get $size_of $cell]]
}
set depth 0
foreach sink $sinks {
    set levels 0
    set pin [get_pins [lindex $sink 0]]
    while {1} {
        set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        if {$driver eq "" || [lsearch -exact $trunk_cells [get_full_name $driver]] < 0} break
        incr levels
        set pin [get_pins [get_full_name $driver]/A]
    }
    set depth [expr {max($depth, $levels)}]
}
puts [format "Trunk: %d buffers (%s), at most %d levels, worst slew at a trunk load %.3f ns" \
    [llength $trunk_cells] [join [lmap {cell count} $counts {string cat "$count $cell"}] ", "] $depth $worst]
save_stage trunk
