# Floorplan: die and core from the design's area, rows, tracks and the pad ring

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $top
read_sdc $::env(SDC)
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Area of the design
# Flops are counted at the size of their scan twins, which replace them in the next stages.
proc master_area {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
set db [ord::get_db]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } elseif {[$master isCore]} {
        set twin [$db findMaster [regsub {^sg13g2_(dfrbpq?_\d)$} $name {sg13g2_s\1}]]
        if {$twin ne "NULL"} {
            set master $twin
        }
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}
set core_area [expr {($macro_area + $cell_area * $cell_growth) / $core_utilization}]

# The core must also hold a bank row (two 256x48 banks, a 256x32 bank and two 30 um gaps, 1,670 um)
# with an 80 um channel at each end.
set least_side [expr {2 * 596.48 + 416.64 + 2 * 30.0 + 2 * 80.0}]
set site_width 0.48
set row_height 3.78
# The side is rounded down to whole rows, which raises the utilization by less than 0.2 points
# and keeps the die inside its outline.
set core_side [expr {floor(max(sqrt($core_area), $least_side) / $row_height) * $row_height}]
set core_width [expr {ceil($core_side / $site_width) * $site_width}]
set die_side [expr {ceil($core_side + 2 * $pad_ring_depth)}]
set core_x [expr {ceil(($die_side - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {ceil(($die_side - $core_side) / 2 / $row_height) * $row_height}]
puts [format "Floorplan: macros %.0f um2, cells %.0f um2 as scan flops, core %.1f x %.1f um (%.1f by area), die %.0f um" \
    $macro_area $cell_area $core_width $core_side [expr {sqrt($core_area)}] $die_side]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_side}]]

# Tracks
# Pitches on the cells' own grid (0.48 across, 0.42 along the rows) rather than the technology
# LEF's, which routes faster; TopMetal1 and TopMetal2 carry only the grid.
make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Pad ring
# Pads sit inside the bond pads and the seal-ring offset, 140 um from the die edge.
make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
    -offset [expr {$bond_pad_size + $seal_ring_offset}]

# Signal pads are found by the port on their pad pin, supply pads by their cell.
set pad_of_port {}
set supply_pads {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} continue
    set pad_pin [$inst findITerm pad]
    if {$pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL"} {
        dict set pad_of_port [[$pad_pin getNet] getName] [$inst getName]
    } else {
        dict lappend supply_pads $master [$inst getName]
    }
}

# Supply pads named after their side go there; the others are dealt out in name order.
proc take_supply {kind side} {
    global supply_pads
    set names [lsort -dictionary [dict get $supply_pads $kind]]
    set pick [lsearch -inline -nocase $names *_$side*]
    if {$pick eq ""} {
        set pick [lindex [lsearch -all -inline -not -regexp -nocase $names {_(north|south|east|west)}] 0]
    }
    if {$pick eq ""} {
        error "no $kind pad left for the $side side"
    }
    dict set supply_pads $kind [lsearch -all -inline -not -exact $names $pick]
    return $pick
}

# Ring order: west and east bottom to top, north and south left to right
set ring_order {
    IO_WEST {IOVDD VSS adc_data[0] adc_data[1] adc_data[2] adc_data[3] adc_data[4] adc_clk
             adc_frame adc_data[5] adc_data[6] adc_data[7] adc_data[8] adc_data[9] VDD IOVSS}
    IO_EAST {IOVDD IOVSS irq spi_miso spi_mosi spi_cs_n spi_sck VSS clk VDD rst_n
             IOVDD IOVSS IOVDD IOVSS IOVDD}
    IO_NORTH {IOVDD IOVSS VDD VSS scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_en test_mode
              IOVDD VDD VSS IOVSS IOVDD IOVSS}
    IO_SOUTH {IOVDD IOVSS VDD VSS IOVDD IOVSS scan_out[0] scan_out[1] scan_out[2] scan_out[3]
              IOVDD IOVSS VDD VSS IOVDD IOVSS}
}
set supply_cells {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}
foreach {row entries} $ring_order {
    set side [string tolower [string range $row 3 end]]
    set pads {}
    foreach entry $entries {
        if {[dict exists $supply_cells $entry]} {
            lappend pads [take_supply [dict get $supply_cells $entry] $side]
        } elseif {[dict exists $pad_of_port $entry]} {
            lappend pads [dict get $pad_of_port $entry]
        } else {
            error "no pad drives port $entry"
        }
    }
    place_pads -row $row $pads
}
dict for {kind names} $supply_pads {
    if {[llength $names]} {
        error "supply pads left without a place: $names"
    }
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
        sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
# Supplies
# The pads' own supply rails are joined by abutment below, so the pad pins must be on the chip's
# supply nets first, or the abutment makes ring nets of its own that the core grid never meets.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

connect_by_abutment
set io_pads {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend io_pads [$inst getName]
    }
}
place_bondpad -bond bondpad_70x70 $io_pads -offset [list 5.0 [expr {-$bond_pad_size}]]
remove_io_rows


save_stage floorplan
