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
set street 240.0
set halo 4.0

# Find the macros
# Each macro is found by its master, and its role by a number or bank name in its instance path
# (u_core.g_chan[2].u_chbuf..., u_core.u_dec.u_bank_a1...). Pins are on the bottom edge in R0.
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

proc role_index {name pattern} {
    set parts [split [string map {\\ {}} [string tolower $name]] .]
    foreach part [lreverse $parts] {
        set groups [lrange [regexp -inline $pattern $part] 1 end]
        foreach index $groups {
            if {$index ne ""} {
                return $index
            }
        }
    }
    error "cannot tell the role of macro $name"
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
    dict set role buffer[role_index $name {\[([0-3])\]|(?:chan|ch|buf|buffer)_?([0-3])$}] $name
}
foreach name [concat $value_banks $extrinsic_banks] {
    dict set role [string toupper [role_index $name {(?:^|_)([abc][01])$}]] $name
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
# North-east end of the upper band, below buffer 1, with pins down towards the decoder street and
# the east column that reads it.
lassign [size_of [dict get $role frame]] frame_width frame_height
put frame [expr {$core_x1 - $frame_width}] \
    [expr {$core_y1 - $buffer_height - $pin_channel - $frame_height}] R0

# Keep-outs
# Rows stop a halo short of every macro. The 30 um gaps between macros without pins get hard
# blockages, and the pin channels partial ones at half density so that the read registers still sit
# at the pins while the channel keeps room for routing.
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
set frame_top [expr {$core_y1 - $buffer_height - $pin_channel}]
blockage [expr {$core_x1 - $frame_width}] $frame_top $core_x1 [expr {$core_y1 - $buffer_height}] 50

save_stage macros
