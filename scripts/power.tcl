# Power of a layout under one activity file, functional mode, typical corner

source flow/settings.tcl

# Typical views
foreach lib [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib] {
    read_liberty $lib
}
foreach master $sram_masters {
    read_liberty [kit_view lib ${master}_typ_1p20V_25C.lib]
}

# Layout and constraints
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(POWER_DEF)
read_sdc constraints/func.sdc
source $platform/setRC.tcl

# Extracted parasitics where the layout has them, otherwise estimated from the placement
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    puts "POWER parasitics extracted $::env(POWER_SPEF)"
} else {
    estimate_parasitics -placement
    puts "POWER parasitics estimated from the placement"
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_power -digits 6

# Each instance, for the power by class
if {[info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES)} {
    report_power -instances [get_cells *] -digits 6
}
