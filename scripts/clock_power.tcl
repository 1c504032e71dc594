# Clock networks of a layout under one activity file, typical corner, for scripts/clock_power.py

source flow/settings.tcl

# Typical views
foreach lib [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib] {
    read_liberty $lib
}
foreach master $sram_masters {
    read_liberty [kit_view lib ${master}_typ_1p20V_25C.lib]
}

# Layout, constraints, extracted parasitics and activity
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(POWER_DEF)
read_sdc constraints/func.sdc
source $platform/setRC.tcl
read_spef $::env(POWER_SPEF)
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

set scene [sta::cmd_scene]

proc clock_names {pin} {
    set names {}
    foreach clock [get_property $pin clocks] {
        lappend names [get_name $clock]
    }
    return [join [lsort -unique $names] ,]
}

proc activity_fields {pin} {
    lassign [get_property $pin activity] density duty origin
    return "$density\t$duty\t$origin"
}

# Clocks and their sources
foreach clock [all_clocks] {
    set sources {}
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
    puts "clock\t[get_name $clock]\t[get_property $clock period]\t[join $sources ,]"
}

# Every net that carries a clock, found forward from the clock ports through each cell that passes
# a clock on. A net line holds its capacitance and the activity of its driver, and each pin line
# one pin on it.
set queue {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend queue [get_nets [get_full_name $source]]
    }
}
array set seen {}
array set cells {}
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [get_full_name $net]
    if {[info exists seen($name)]} {
        continue
    }
    set seen($name) 1

    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set driver [lindex $drivers 0]
    if {$driver eq ""} {
        set activity "0\t0\tport"
        set driver_name $name
    } else {
        set activity [activity_fields $driver]
        set driver_name [get_full_name $driver]
    }
    puts "net\t$name\t[$net wire_capacitance $scene max]\t[$net pin_capacitance $scene max]\t$driver_name\t$activity"

    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set cell_name [get_full_name $cell]
        puts "pin\t$name\t[get_full_name $pin]\t[get_property $cell ref_name]\t[sta::is_clock $pin]\t[clock_names $pin]"
        if {[info exists cells($cell_name)]} {
            continue
        }
        set cells($cell_name) 1
        set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
        set carried 0
        foreach output $outputs {
            if {[sta::is_clock $output]} {
                incr carried
                lappend queue [get_nets -of_objects $output]
            }
        }
        if {$carried > 0} {
            set all [expr {$carried == [llength $outputs]}]
            foreach output $outputs {
                puts "output\t$cell_name\t[get_full_name $output]\t[get_full_name [get_nets -of_objects $output]]\t[sta::is_clock $output]\t$all\t[clock_names $output]"
            }
        }
    }
}

# Clock-pin internal power of the flops whose clock runs
# With every other pin of those flops held still, their internal power is that of the clock pin
# alone. This comes last, because it changes the activity that the power report uses.
set running {}
set still {}
foreach pin [get_pins -quiet -hierarchical * -filter "is_register_clock == 1"] {
    lassign [get_property $pin activity] density
    set cell [get_cells -of_objects $pin]
    if {$density > 0 && ![get_property [get_lib_cells -of_objects $cell] is_memory]} {
        lappend running $cell
        foreach other [get_pins -of_objects $cell] {
            if {$other ne $pin} {
                lappend still $other
            }
        }
    }
}
puts "running_flops\t[llength $running]"
if {[llength $running] > 0} {
    set_power_activity -pins $still -density 0 -duty 0
    puts "clock_pin_power_begin"
    report_power -instances $running -digits 6
    puts "clock_pin_power_end"
}
puts "clock_power_dump_end"
