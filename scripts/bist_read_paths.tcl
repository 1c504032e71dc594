# Macro read paths in the bist mode at one corner, with the clock latency at both macro clock pins

source flow/settings.tcl

set corner $::env(BIST_CORNER)
set corner_views [dict create \
    slow {1p08V_125C 1p08V_3p0V_125C 1p08V_125C} \
    fast {1p32V_m40C 1p32V_3p6V_m40C 1p32V_m55C}]
if {![dict exists $corner_views $corner]} {
    error "no views for corner $corner"
}

# Views of the corner
# The SRAMs ship their fast view at -55 C, the cells and pads at -40 C.
lassign [dict get $corner_views $corner] cell_suffix pad_suffix macro_suffix
read_liberty $platform/lib/sg13g2_stdcell_${corner}_$cell_suffix.lib
read_liberty $platform/lib/sg13g2_io_${corner}_$pad_suffix.lib
foreach master $sram_masters {
    read_liberty [kit_view lib ${master}_${corner}_$macro_suffix.lib]
}

# Layout, from the DEF or from the netlist
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
if {[info exists ::env(BIST_DEF)] && $::env(BIST_DEF) ne ""} {
    read_def $::env(BIST_DEF)
    set layout "layout $::env(BIST_DEF)"
} else {
    read_verilog $::env(BIST_NETLIST)
    link_design $top
    set layout "netlist $::env(BIST_NETLIST)"
}

# Constraints, with the clock tree propagated as at sign-off
read_sdc constraints/bist.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set spef $::env(BIST_SPEF)
if {![file exists $spef]} {
    error "no parasitics $spef"
}
read_spef $spef
sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
puts $annotation
array set unannotated {}
foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)$} $line -> driver]} {
        set unannotated($driver) 1
    }
}

# Fails where a net that the figures depend on has no parasitics.
proc check_annotated {pins what} {
    global unannotated
    foreach pin $pins {
        set name [get_full_name $pin]
        if {[info exists unannotated($name)]} {
            error "$what: driver $name has no parasitics"
        }
    }
}

proc net_driver {pin} {
    return [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
}

proc format_ns {value} {
    return [format %.3f $value]
}

# Macros and their pins
set macros {}
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*" *] {
    lappend macros [list [get_property $cell ref_name] [get_full_name $cell] $cell]
}
set macros [lsort -index 1 [lsort -index 0 $macros]]
foreach master $sram_masters {
    if {[lsearch -index 0 $macros $master] < 0} {
        error "no instance of $master"
    }
}

array set clock_pin {}
array set outputs {}
foreach macro $macros {
    lassign $macro master name cell
    set outputs($name) {}
    foreach pin [get_pins -of_objects $cell] {
        set port [get_property $pin lib_pin_name]
        if {$port in {A_CLK A_BIST_CLK}} {
            set clock_pin($name,$port) $pin
        } elseif {[string match A_DOUT* $port]} {
            lappend outputs($name) $pin
        }
    }
    foreach port {A_CLK A_BIST_CLK} {
        if {![info exists clock_pin($name,$port)] || [get_nets -quiet -of_objects $clock_pin($name,$port)] eq ""} {
            error "$name: $port is not connected"
        }
        check_annotated [net_driver $clock_pin($name,$port)] "$name/$port"
    }
    if {[llength $outputs($name)] == 0} {
        error "$name: no A_DOUT pin"
    }
}

# Launch pins of the read data, from the macros' timing arcs
array set launch {}
foreach macro $macros {
    lassign $macro master name
    foreach edge [get_timing_edges -to [lindex $outputs($name) 0]] {
        set launch($master,[get_property [get_property $edge from_pin] lib_pin_name]) 1
    }
}

# Worst path into each read register bit, kept where it starts at that macro's A_DOUT and ends at a
# register of its own wrapper (sram_rdata_q). Path ends last only until the next search, so each
# keeps its slack and pins.
proc read_paths {delay} {
    global macros outputs launch_clocks
    set dout {}
    foreach macro $macros {
        lappend dout {*}$outputs([lindex $macro 1])
    }
    set ends [find_timing_paths -through $dout -path_delay $delay -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst [dict create]
    foreach end $ends {
        set start [get_property $end startpoint]
        set endpoint [get_property $end endpoint]
        set macro [lindex [split [get_full_name $start] /] 0]
        set wrapper [join [lrange [split $macro .] 0 end-1] .]
        if {[string first "$wrapper.sram_rdata_q\[" [get_full_name $endpoint]] != 0} {
            continue
        }
        set slack [get_property $end slack]
        set launch_clocks([get_name [get_property $end startpoint_clock]]) 1
        dict incr worst "$macro,count"
        if {![dict exists $worst $macro] || $slack < [lindex [dict get $worst $macro] 0]} {
            set pins {}
            foreach point [get_property $end points] {
                lappend pins [get_property $point pin]
            }
            dict set worst $macro [list $slack $start $endpoint $pins]
        }
    }
    return $worst
}

array set launch_clocks {}
set setup [read_paths max]
set hold [read_paths min]

# Table
set row_format "%-7s %-40s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s %5s %5s"
set table [list [format $row_format type instance setup hold clk_late bist_late late_dif \
    clk_early bist_ear early_dif setup_b hold_b same bits]]
array set type_worst {}
foreach macro $macros {
    lassign $macro master name
    foreach check {setup hold} {
        if {![dict exists [set $check] $name]} {
            error "$name: no $check path from A_DOUT into its read register"
        }
        lassign [dict get [set $check] $name] slack($check) start endpoint pins
        check_annotated $pins "$name $check path"
    }
    foreach check {setup hold} {
        set count [dict get [set $check] "$name,count"]
        if {$count != [llength $outputs($name)]} {
            error "$name: $check reaches $count of [llength $outputs($name)] read register bits"
        }
    }

    set late_clk [get_property $clock_pin($name,A_CLK) arrival_max_rise]
    set late_bist [get_property $clock_pin($name,A_BIST_CLK) arrival_max_rise]
    set early_clk [get_property $clock_pin($name,A_CLK) arrival_min_rise]
    set early_bist [get_property $clock_pin($name,A_BIST_CLK) arrival_min_rise]
    set late_difference [expr {$late_bist - $late_clk}]
    set early_difference [expr {$early_bist - $early_clk}]

    # A read clocked by A_BIST_CLK starts later by the latency difference.
    set setup_bist [expr {$slack(setup) - $late_difference}]
    set hold_bist [expr {$slack(hold) + $early_difference}]
    set same [expr {[get_full_name [get_nets -of_objects $clock_pin($name,A_CLK)]] eq
                    [get_full_name [get_nets -of_objects $clock_pin($name,A_BIST_CLK)]] ? "yes" : "no"}]

    set row [list [string map {RM_IHPSG13_1P_ "" _c2_bm_bist ""} $master] $name]
    foreach value [list $slack(setup) $slack(hold) $late_clk $late_bist $late_difference \
                       $early_clk $early_bist $early_difference $setup_bist $hold_bist] {
        lappend row [format_ns $value]
    }
    lappend row $same $count
    lappend table [format $row_format {*}$row]

    foreach {key value} [list setup $slack(setup) hold $slack(hold) setup_bist $setup_bist hold_bist $hold_bist] {
        if {![info exists type_worst($master,$key)] || $value < [lindex $type_worst($master,$key) 0]} {
            set type_worst($master,$key) [list $value $name]
        }
    }
}

# Worst of each macro type
set summary {}
foreach master $sram_masters {
    set row [list [string map {RM_IHPSG13_1P_ "" _c2_bm_bist ""} $master]]
    foreach key {setup hold setup_bist hold_bist} {
        lassign $type_worst($master,$key) value name
        lappend row [format_ns $value] $name
    }
    lappend summary [format "# %-7s %8s %-40s %8s %-40s %8s %-40s %8s %s" {*}$row]
}

set launch_pins {}
foreach key [lsort [array names launch]] {
    lappend launch_pins [lindex [split $key ,] 1]
}
set launch_pins [lsort -unique $launch_pins]

set out [open $::env(BIST_TABLE) w]
puts $out "# Macro read paths in the bist mode (constraints/bist.sdc), $corner corner, clocks propagated"
puts $out "# $layout"
puts $out "# parasitics $spef, from the committed views; sign-off extracts its own"
puts $out "# [string map {\n { }} [string trim [lindex [split $annotation \n] 0]]]"
puts $out "# Paths are timed from [join $launch_pins ,] (clock [join [lsort [array names launch_clocks]] ,]), the only pin with a"
puts $out "# Liberty arc into A_DOUT."
puts $out "# Each row has the worst slack in ns of A_DOUT into sram_rdata_q (setup, hold) and the rising clk"
puts $out "# arrival at A_CLK and A_BIST_CLK, late and early, with the difference A_BIST_CLK - A_CLK."
puts $out "# setup_b and hold_b move the launch to A_BIST_CLK by that difference and keep the A_DOUT delay and"
puts $out "# reconvergence credit of the A_CLK path, so they are estimates. same: both pins on one net."
puts $out [join $table \n]
puts $out "# Worst by type: setup, hold, setup_b, hold_b"
puts $out [join $summary \n]
close $out

# Worst path of each type, for the record
foreach master $sram_masters {
    foreach {check delay} {setup max hold min} {
        lassign [dict get [set $check] [lindex $type_worst($master,$check) 1]] path_slack start endpoint
        puts "Worst $check read path of $master ($corner)"
        report_checks -path_delay $delay -through $start -to $endpoint -format full_clock_expanded -digits 3
    }
}
puts "bist_read_paths: $corner table in $::env(BIST_TABLE)"
