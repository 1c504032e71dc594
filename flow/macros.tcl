# Macro placement: the SRAM strips, the decoder's bank rows and the frame buffer

source flow/settings.tcl
open_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Spacing
# Macros side by side with no pins between them keep 30 um; where pins face another macro or the
# decoder street the channel is at least 80 um, since 40 um channels between facing SRAMs have
# failed global routing.
set side_gap 30.0
set pin_channel 80.0
set halo 4.0

# Find the macros
# Each macro is found by its master, and its role by its instance path (u_core.u_buffer_2.u_sram.u_macro,
# u_core.u_decoder.g_bank[1].u_a.u_macro). Pins are on the bottom edge in R0.
proc macros_of {master} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc clean_name {name} {
    string tolower [string map {\\ {}} $name]
}

# A channel buffer carries its channel in its path (u_buffer_2, g_chan[2]). A bank carries its role
# letter in its own level (u_a, u_bank_a) and its index in that level or in a generate index above
# it (g_bank[1].u_a, u_bank_a1).
proc buffer_role {name} {
    if {[regexp {(?:buffer|buf|chan|ch)_?([0-3])(?:\.|$)|\[([0-3])\]} [clean_name $name] -> first second]} {
        return buffer$first$second
    }
    error "cannot tell the channel of buffer $name"
}

proc bank_role {name} {
    set path [clean_name $name]
    if {[regexp {(?:^|[._])(?:bank_)?([abc])_?([01])(?:\.|$)} $path -> letter index]} {
        return [string toupper $letter]$index
    }
    if {[regexp {\[([01])\]\.u_(?:bank_)?([abc])(?:\.|$)} $path -> index letter]} {
        return [string toupper $letter]$index
    }
    error "cannot tell the role of bank $name"
}

set channel_buffers [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set frame_buffers [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist]
set value_banks [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist]
set extrinsic_banks [macros_of RM_IHPSG13_1P_256x48_c2_bm_bist]
if {[llength $channel_buffers] != 4 || [llength $frame_buffers] != 1 ||
    [llength $value_banks] != 2 || [llength $extrinsic_banks] != 4} {
    error "expected 4 channel buffers, 1 frame buffer and 6 banks"
}

set role {}
foreach name $channel_buffers {
    dict set role [buffer_role $name] $name
}
foreach name [concat $value_banks $extrinsic_banks] {
    dict set role [bank_role $name] $name
}
if {[dict size $role] != 10} {
    error "two macros share a role: $role"
}
dict set role frame $frame_buffers
foreach wanted {buffer0 buffer1 buffer2 buffer3 A0 A1 B0 B1 C0 C1} {
    if {![dict exists $role $wanted]} {
        error "no macro found for $wanted among [dict values $role]"
    }
}

proc size_of {name} {
    global block dbu
    set master [[$block findInst $name] getMaster]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Positions are snapped to the site and row grid of the core, away from the neighbour a gap was
# measured from: x to the right, y down for pins-down macros (top of their band) and up for
# mirrored ones.
proc put {label x y orientation} {
    global core_x0 core_y0 role
    set name [dict get $role $label]
    set x [expr {$core_x0 + ceil(($x - $core_x0) / 0.48 - 1e-6) * 0.48}]
    if {$orientation eq "MX"} {
        set y [expr {$core_y0 + ceil(($y - $core_y0) / 3.78 - 1e-6) * 3.78}]
    } else {
        set y [expr {$core_y0 + floor(($y - $core_y0) / 3.78 + 1e-6) * 3.78}]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    puts [format "Placed: %-8s %8.2f %8.2f %-3s %s" $label $x $y $orientation $name]
    return $x
}

# Channel buffer strips
# Buffers 0 and 1 sit on the north edge with pins down, buffers 2 and 3 on the south edge mirrored
# with pins up, each facing the demodulator band of its own channels.
lassign [size_of [dict get $role buffer0]] buffer_width buffer_height
put buffer0 $core_x0 [expr {$core_y1 - $buffer_height}] R0
put buffer1 [expr {$core_x0 + $buffer_width + $side_gap}] [expr {$core_y1 - $buffer_height}] R0
put buffer2 $core_x0 $core_y0 MX
put buffer3 [expr {$core_x0 + $buffer_width + $side_gap}] $core_y0 MX

# Decoder banks
# Two rows around a street in the middle of the core that holds the lanes and the steering. The
# upper row (A0, C0, B0) has pins down, the lower row (A1, C1, B1) is mirrored with pins up.
lassign [size_of [dict get $role A0]] extrinsic_width bank_height
lassign [size_of [dict get $role C0]] value_width
set row_width [expr {2 * $extrinsic_width + $value_width + 2 * $side_gap}]
set row_x [expr {($core_x0 + $core_x1 - $row_width) / 2}]

# Street height
# Vertical wires cannot cross a bank row, whose macros block Metal1 to Metal4, except through the
# 30 um gaps, so the decoder's logic belongs in the street and not above and below the rows. The
# street takes the decoder's share of the standard-cell area out of the height that the strips and
# rows leave, which keeps the cell density even over the core. The decoder is the level that holds
# all six banks. Gates that synthesis named itself carry no path, so the share is taken over the
# named cells alone.
set decoder [decoder_path $block]
set decoder_area 0.0
set named_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    if {![$master isCore] || [string first . $name] < 0} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    set named_area [expr {$named_area + $area}]
    if {[string first $decoder. $name] == 0} {
        set decoder_area [expr {$decoder_area + $area}]
    }
}
set free_height [expr {$core_y1 - $core_y0 - 2 * $buffer_height - 2 * $bank_height}]
set street [expr {$free_height * $decoder_area / $named_area}]
set street [expr {min(max($street, 3 * $pin_channel), $free_height - 4 * $pin_channel)}]
puts [format "Street: %.0f um for %s, %.0f%% of the named cells' area" $street $decoder \
    [expr {100.0 * $decoder_area / $named_area}]]

set middle_y [expr {($core_y0 + $core_y1) / 2}]
set upper_y [expr {$middle_y + $street / 2}]
set lower_y [expr {$middle_y - $street / 2 - $bank_height}]
set x $row_x
foreach {upper lower width} [list A0 A1 $extrinsic_width C0 C1 $value_width B0 B1 $extrinsic_width] {
    set x [put $upper $x $upper_y R0]
    put $lower $x $lower_y MX
    set x [expr {$x + $width + $side_gap}]
}

# Frame buffer
# North-east end of the upper strip, pins down, beside buffer 1 and nearest the east column that
# reads it over SPI.
lassign [size_of [dict get $role frame]] frame_width frame_height
put frame [expr {$core_x1 - $frame_width}] [expr {$core_y1 - $frame_height}] R0

# Keep-outs
# Rows stop a halo short of every macro, and the 30 um gaps between macros side by side get hard
# blockages, since no pin faces them and cells there would only crowd the routing.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
cut_rows -halo_width_x $halo -halo_width_y $halo

proc blockage {x0 y0 x1 y1 {density 0}} {
    global block dbu
    set area [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    if {$density > 0} {
        $area setMaxDensity $density
    }
}

set gap_x0 [expr {$core_x0 + $buffer_width}]
blockage $gap_x0 [expr {$core_y1 - $buffer_height}] [expr {$gap_x0 + $side_gap}] $core_y1
blockage $gap_x0 $core_y0 [expr {$gap_x0 + $side_gap}] [expr {$core_y0 + $buffer_height}]
set x [expr {$row_x + $extrinsic_width}]
foreach width [list $value_width $extrinsic_width] {
    blockage $x $lower_y [expr {$x + $side_gap}] [expr {$lower_y + $bank_height}]
    blockage $x $upper_y [expr {$x + $side_gap}] [expr {$upper_y + $bank_height}]
    set x [expr {$x + $side_gap + $width}]
}
set gap_x0 [expr {$core_x0 + 2 * $buffer_width + $side_gap}]
set gap_x1 [expr {$core_x1 - $frame_width}]
if {$gap_x1 - $gap_x0 < $side_gap - 0.01} {
    error [format "core too narrow for the north strip: %.1f um between buffer 1 and the frame buffer" \
        [expr {$gap_x1 - $gap_x0}]]
}

save_stage macros
