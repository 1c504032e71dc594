# Kit files and settings shared by the layout stages

set top $::env(TOP)
set build $::env(LAYOUT_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count $::env(THREADS)

# Macros of the design
set sram_masters {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}

# Views: the platform's copy of a view wins over the kit's, as at sign-off.
proc kit_view {kind file} {
    global platform sram_ref
    foreach path [list $platform/$kind/$file $sram_ref/$kind/$file] {
        if {[file exists $path]} { return $path }
    }
    error "no $kind view $file"
}

set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef]
foreach master $sram_masters {
    lappend cell_lefs [kit_view lef $master.lef]
}

set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach master $sram_masters {
    lappend slow_libs [kit_view lib ${master}_slow_1p08V_125C.lib]
}

# Routing
set signal_layers Metal2-Metal5

# Sizing of the floorplan
# Core utilization target at RTL freeze, and the growth of cell area from the synthesized netlist
# (flops counted as scan flops) through clock tree and repair: 1.539 mm2 of routed cells over
# 1.378 mm2 synthesized in the routed chip of e728c78.
set core_utilization 0.52
set cell_growth 1.117
# Pad cell 180 um, bond pad 70 um, seal-ring offset 70 um and 30 um of core ring and routing a side
set pad_ring_depth 350.0
set bond_pad_size 70.0
set seal_ring_offset 70.0

# Cells that the layout must not add
set dont_use_cells {
    sg13g2_IOPad*
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_sdfbbp_1 sg13g2_dfrbp_2 sg13g2_antennanp
}

# The decoder is the deepest level that holds all six banks (u_core.u_decoder).
proc decoder_path {block} {
    set paths {}
    foreach inst [$block getInsts] {
        if {[string match RM_IHPSG13_1P_256x* [[$inst getMaster] getName]]} {
            lappend paths [split [string map {\\ {}} [$inst getName]] .]
        }
    }
    if {[llength $paths] != 6} {
        error "expected 6 decoder banks, found [llength $paths]"
    }
    set shared {}
    foreach part [lindex $paths 0] {
        set prefix [concat $shared [list $part]]
        foreach path $paths {
            if {[lrange $path 0 [llength $shared]] ne $prefix} {
                return [join $shared .]
            }
        }
        set shared $prefix
    }
    return [join $shared .]
}

# Opens a saved stage with the slow corner's timing views and, unless told otherwise, the
# functional constraints.
proc open_stage {stage {constraints yes}} {
    global build slow_libs
    foreach lib $slow_libs {
        read_liberty $lib
    }
    read_db $build/$stage.odb
    if {$constraints} {
        read_sdc $::env(SDC)
    }
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# Saves a stage as a database and as a DEF for the open tools and sign-off.
proc save_stage {stage} {
    global build
    write_db $build/$stage.odb
    write_def $build/$stage.def
}
