# Scan stitch: four balanced chains over every flop, ordered by placement

source flow/settings.tcl
# The shift constraints leave scan_en free, so the repair below buffers its net and the chain wires.
set ::env(SDC) constraints/shift.sdc
open_stage place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# Pads by port
proc pad_of {port} {
    global block
    foreach inst [$block getInsts] {
        if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
        set pad_pin [$inst findITerm pad]
        if {$pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL" && [[$pad_pin getNet] getName] eq $port} {
            return $inst
        }
    }
    error "no pad on port $port"
}

proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin getIoType] eq "OUTPUT"} {
            return $pin
        }
    }
    return NULL
}

# Clock source of a flop
# The clock pin is followed back through buffers, inverters and clock gates to a pad. At a test-mode
# clock mux the functional input (A0) is followed, so adc_clk and spi_sck flops keep their own
# domain. An odd count of inverters marks a falling-edge flop.
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    set inverted 0
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        switch -glob $master {
            sg13g2_IOPadIn {
                return [list [[[$cell findITerm pad] getNet] getName] $inverted]
            }
            sg13g2_inv_* {
                set inverted [expr {!$inverted}]
                set net [[$cell findITerm A] getNet]
            }
            sg13g2_buf_* - sg13g2_dlygate* {
                set net [[$cell findITerm A] getNet]
            }
            sg13g2_slgcp_* - sg13g2_lgcp_* {
                set net [[$cell findITerm CLK] getNet]
            }
            sg13g2_mux2_* {
                set net [[$cell findITerm A0] getNet]
            }
            default {
                error "clock of [$inst getName] passes $master [$cell getName]"
            }
        }
    }
    error "clock of [$inst getName] has no source"
}

# Flops
set flops {}
set falling 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    if {[$inst findITerm SCD] eq "NULL"} {
        if {[$inst findITerm GATE] ne "NULL" && [$inst findITerm GCLK] ne "NULL"} continue
        error "sequential cell [$inst getName] ([$master getName]) has no scan input"
    }
    lassign [clock_source $inst] domain inverted
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set name [string map {\\ {}} [$inst getName]]
    set first_stage [string match *sync_stage1* $name]
    set reset_pin [$inst findITerm RESET_B]
    set has_reset 0
    if {$reset_pin ne "NULL" && [$reset_pin getNet] ne "NULL"} {
        set reset_driver [driver_of [$reset_pin getNet]]
        if {$reset_driver ne "NULL" && ![string match sg13g2_tie* [[[$reset_driver getInst] getMaster] getName]]} {
            set has_reset 1
        }
    }
    lappend flops [list $inst $domain $inverted $x $y $first_stage $has_reset]
    incr falling $inverted
}
set flop_count [llength $flops]
puts "Stitch: $flop_count flops, $falling on the falling edge"

# Domains
# The core clock takes most flops and is cut into columns by x. Each smaller domain goes whole to
# the column where its median flop lies.
set by_domain {}
foreach flop $flops {
    dict lappend by_domain [lindex $flop 1] $flop
}
set main_domain ""
dict for {domain members} $by_domain {
    puts "Stitch: domain $domain has [llength $members] flops"
    if {$main_domain eq "" || [llength $members] > [llength [dict get $by_domain $main_domain]]} {
        set main_domain $domain
    }
}

set sorted_x [lsort -real [lmap flop $flops {lindex $flop 3}]]
set column_edges {}
for {set chain 1} {$chain < $chain_count} {incr chain} {
    lappend column_edges [lindex $sorted_x [expr {$chain * $flop_count / $chain_count}]]
}
proc column_of {x} {
    global column_edges
    set column 0
    foreach edge $column_edges {
        if {$x >= $edge} {
            incr column
        }
    }
    return $column
}

set capacity {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    dict set capacity $chain [expr {($chain + 1) * $flop_count / $chain_count - $chain * $flop_count / $chain_count}]
    dict set groups $chain {}
}
dict for {domain members} $by_domain {
    if {$domain eq $main_domain} continue
    set xs [lsort -real [lmap flop $members {lindex $flop 3}]]
    set chain [column_of [lindex $xs [expr {[llength $xs] / 2}]]]
    dict lappend groups $chain $members
    dict incr capacity $chain [expr {-[llength $members]}]
}

set main_flops [lsort -real -index 3 [dict get $by_domain $main_domain]]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set count [dict get $capacity $chain]
    if {$count < 0} {
        error "chain $chain is over its length with its small domains alone"
    }
    set members [lrange $main_flops $start [expr {$start + $count - 1}]]
    dict set groups $chain [linsert [dict get $groups $chain] 0 $members]
    incr start $count
}

# Order inside a chain
# Each group runs north to south in bands of 30 um, alternately west to east and east to west, so
# neighbours in the chain are neighbours on the die. The core-clock group comes first: its deep,
# gated tree clocks later than the small trees behind the test-mode muxes, so the jumps between
# domains launch late and capture early.
# Falling-edge flops open their chain and need no lockup latch there, because both of their paths
# are half a shift cycle long. They add no shift cycle. At the end of a chain the half cycle would
# have to carry the 8 pF scan_out pad as well, which misses the tester's 10 ns output delay.
set band 30.0
proc serpentine {members} {
    global band
    set keyed {}
    foreach flop $members {
        lassign $flop inst domain inverted x y
        set row [expr {int(floor(-$y / $band))}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $flop]
    }
    # lsort is stable, so the second sort keeps the order along each band.
    set keyed [lsort -real -index 1 $keyed]
    return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 2}]
}

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set rising {}
    set late {}
    foreach group [dict get $groups $chain] {
        set group_rising {}
        foreach flop $group {
            if {[lindex $flop 2]} {
                lappend late $flop
            } else {
                lappend group_rising $flop
            }
        }
        lappend rising {*}[serpentine $group_rising]
    }
    set order [concat [serpentine $late] $rising]

    # A chain never ends on a synchronizer's first stage, and it ends on a flop with a reset, so that
    # scan_out is known once the reset has acted in functional mode. The last flop that qualifies
    # moves to the end.
    if {[lindex $order end 5] || ![lindex $order end 6]} {
        for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
            if {![lindex $order $index 5] && ![lindex $order $index 2] && [lindex $order $index 6]} break
        }
        if {$index < 0} {
            error "chain $chain holds no flop with a reset that may end it"
        }
        set moved [lindex $order $index]
        set order [lreplace $order $index $index]
        lappend order $moved
    }
    lappend chains $order
}

# Stitch
# scan_in[i] feeds the first flop, each flop's Q feeds the next flop's SCD, and the last Q drives
# the scan_out[i] pad, whose input the RTL ties low. The tie cell that held it is removed.
set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# chain position instance clock edge"
set wire_length 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set in_pad [pad_of "scan_in\[$chain\]"]
    set out_pad [pad_of "scan_out\[$chain\]"]

    set source [[$in_pad findITerm p2c] getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_in_${chain}_core"]
        [$in_pad findITerm p2c] connect $source
    }
    set previous ""
    set position 0
    foreach flop $order {
        lassign $flop inst domain inverted x y
        set scan_pin [$inst findITerm SCD]
        $scan_pin disconnect
        $scan_pin connect $source
        set source [[$inst findITerm Q] getNet]
        if {$previous ne ""} {
            set wire_length [expr {$wire_length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
        }
        set previous [list $x $y]
        puts $chain_file [format "%d %d %s %s %s" $chain $position [string map {\\ {}} [$inst getName]] \
            $domain [expr {$inverted ? "fall" : "rise"}]]
        incr position
    }

    set pad_pin [$out_pad findITerm c2p]
    set tie_net [$pad_pin getNet]
    $pad_pin disconnect
    $pad_pin connect $source
    if {$tie_net ne "NULL"} {
        set loads [llength [lsearch -all [lmap pin [$tie_net getITerms] {$pin getIoType}] INPUT]]
        if {$loads == 0} {
            set tie [driver_of $tie_net]
            if {$tie ne "NULL" && [string match sg13g2_tie* [[[$tie getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$tie getInst]
            }
            odb::dbNet_destroy $tie_net
        }
    }
    set last [lindex $order end 0]
    puts [format "Stitch: chain %d, %d flops, from %s to %s" $chain [llength $order] \
        [$in_pad getName] [string map {\\ {}} [$last getName]]]
}
close $chain_file
puts [format "Stitch: %.0f um of chain between flops (Manhattan)" $wire_length]

# Scan enable tree
# Returns the buffers and inverters below the scan_en pad and the widest fanout among their nets.
proc scan_enable_tree {} {
    set buffers {}
    set widest 0
    set pending [list [[[pad_of scan_en] findITerm p2c] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set loads 0
        foreach pin [$net getITerms] {
            if {[$pin getIoType] ne "INPUT"} continue
            incr loads
            set cell [$pin getInst]
            set output [$cell findITerm X]
            if {$output eq "NULL"} {
                set output [$cell findITerm Y]
            }
            if {[regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]] && $output ne "NULL"} {
                lappend buffers $cell
                lappend pending [$output getNet]
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    list $buffers $widest
}

# Repair
# Electrical repair takes the new chain nets and the scan enable. The scan enable is bounded by
# set_max_delay in shift mode, and a fanout tree built for slew alone is too deep for it, so setup
# repair in shift mode rebuilds it. Every other cell is held for that repair, because at the 40 ns
# shift period it would otherwise shrink cells on functional paths.
estimate_parasitics -placement
repair_design

set held {}
set tree [dict create]
foreach cell [lindex [scan_enable_tree] 0] {
    dict set tree $cell 1
}
foreach inst [$block getInsts] {
    if {![dict exists $tree $inst] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
repair_timing -setup
foreach inst $held {
    $inst setDoNotTouch 0
}

detailed_placement
check_placement -verbose

lassign [scan_enable_tree] buffers widest
puts "Stitch: scan_en tree of [llength $buffers] buffers, widest fanout $widest"

report_check_types -max_slew -max_capacitance -max_fanout
report_worst_slack -max -digits 3

global_connect
save_stage stitch
