# Checks of the placed design in one mode: constraints, placement and supplies

source flow/settings.tcl

set mode [file rootname [file tail $::env(SDC)]]
set report $build/checks_$mode.rpt
set failures {}

# Unmatched constraints
# Each query of the SDC must find something, because a name that matches nothing silently drops
# its constraint. The queries are wrapped while the SDC is read and restored afterwards.
set unmatched {}
set queries {get_cells get_pins get_ports get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename $query sdc_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [sdc_QUERY {*}$args]
        if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
open_stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
foreach query $queries {
    rename $query {}
    rename sdc_$query $query
}
foreach query $unmatched {
    lappend failures "constraint matches nothing: $query"
}

# Unconstrained endpoints
# Untimed outputs and data pins, unclocked registers, combinational loops and orphaned generated
# clocks. An endpoint that a set_max_delay bounds with its hold side false (scan_en in shift mode)
# is listed too, but it has a setup slack and counts as constrained.
set setup_report $build/check_setup_$mode.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $setup_report
set handle [open $setup_report]
set lines [split [string trim [read $handle]] \n]
close $handle
set bounded 0
foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string match Warning:* $line]} continue
    set object [get_pins -quiet $line]
    if {$object eq ""} {
        set object [get_ports -quiet $line]
    }
    if {$object ne ""} {
        set slack [get_property $object slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e20} {
            incr bounded
            continue
        }
    }
    lappend failures "check_setup: $line"
}
if {$bounded} {
    puts "Checks ($mode): $bounded endpoints bounded only by set_max_delay"
}

# Placement
set block [ord::get_db_block]
set placement_report $build/check_placement_$mode.rpt
file delete $placement_report
if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
    lappend failures "check_placement: $message"
}

# Macros
# Every macro is placed and fixed inside the core, in an orientation that keeps its pins on a
# horizontal edge, and clear of every other macro.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend failures "macro $name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
}

# Supplies
# Each core supply is one connected piece from the pads through the ring and straps down to the
# rails and the macros' pins, and every supply pin of a cell or macro sits on a supply net.
foreach net {VDD VSS} {
    set grid_report $build/check_power_grid_${net}_$mode.rpt
    file delete $grid_report
    if {[catch {check_power_grid -net $net -dont_require_terminals -error_file $grid_report} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}


set loose 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            if {$loose < 20} {
                lappend failures "supply pin [$inst getName]/[[$pin getMTerm] getName] is unconnected"
            }
            incr loose
        }
    }
}
if {$loose > 20} {
    lappend failures "[expr {$loose - 20}] more supply pins are unconnected"
}

# Verdict
set handle [open $report w]
foreach failure $failures {
    puts $handle "FAIL $failure"
}
puts $handle "[llength $failures] failed"
close $handle
puts "Checks ($mode): [llength $failures] failed"
foreach failure [lrange $failures 0 19] {
    puts "  $failure"
}
if {[llength $failures]} {
    error "[llength $failures] placement checks failed in mode $mode, see $report"
}
