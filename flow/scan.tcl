# Scan flop swap: every flop becomes its scan twin, with the scan enable on the scan_en pad

source flow/settings.tcl
# The constraints are read only by later stages, because they name flops that the swap replaces.
open_stage macros no

set block [ord::get_db_block]
set db [ord::get_db]

# The scan enable is the core side of the scan_en pad.
set scan_en_net ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_IOPadIn"} continue
    set pad_pin [$inst findITerm pad]
    if {$pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL" && [[$pad_pin getNet] getName] eq "scan_en"} {
        set scan_en_net [[$inst findITerm p2c] getNet]
    }
}
if {$scan_en_net eq "" || $scan_en_net eq "NULL"} {
    error "no net leaves the scan_en pad"
}

# Swap
# The twin has the flop's pins plus SCD and SCE. Until the chains are stitched by placement, each
# SCD reads its own flop's Q, so a shift holds the flop and no constant net fans out to 8,000 pins.
set twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
            lappend kept "$master [$inst getName]"
        }
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL"} {
            dict set connections [[$pin getMTerm] getName] [$pin getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
    dict for {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    if {![dict exists $connections Q]} {
        set own [odb::dbNet_create $block "${name}_scan_hold"]
        [$twin findITerm Q] connect $own
        dict set connections Q $own
    }
    [$twin findITerm SCD] connect [dict get $connections Q]
    [$twin findITerm SCE] connect $scan_en_net
    incr swapped
}
puts "Scan: $swapped flops swapped to scan twins"
if {[llength $kept]} {
    puts "Scan: [llength $kept] sequential cells without a scan twin, such as [lindex $kept 0]"
}

global_connect
save_stage scan
