# Timing scenes of the stages from the clock tree on: functional and shift modes at the slow and
# fast corners

source flow/settings.tcl
source $::env(LAYOUT_HOOKS)

# Views of one corner. The SRAMs ship their fast view at -55 C, the cells and pads at -40 C.
proc corner_libs {corner} {
    global platform sram_masters
    set suffix [dict get {slow {1p08V_125C 1p08V_3p0V_125C 1p08V_125C}
                          typ {1p20V_25C 1p2V_3p3V_25C 1p20V_25C}
                          fast {1p32V_m40C 1p32V_3p6V_m40C 1p32V_m55C}} $corner]
    lassign $suffix cells pads macros
    set libs [list $platform/lib/sg13g2_stdcell_${corner}_$cells.lib $platform/lib/sg13g2_io_${corner}_$pads.lib]
    foreach master $sram_masters {
        lappend libs [kit_view lib ${master}_${corner}_$macros.lib]
    }
    return $libs
}

# Opens a saved stage in every scene. Setup is judged at the slow corner and hold at the fast one,
# in the functional mode and in scan shift, whose hold paths along the chains exist only there.
# Memory BIST runs under the functional constraints and needs no scene of its own.
proc open_scenes {stage {corners {slow fast}}} {
    global build
    set libs {}
    foreach corner $corners {
        dict set libs $corner [corner_libs $corner]
        foreach lib [dict get $libs $corner] {
            read_liberty $lib
        }
    }
    read_db $build/$stage.odb
    read_constraints
    foreach mode {func shift} {
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty [dict get $libs $corner]
        }
    }
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# Reads both modes' constraints; once the tree is built the clocks are propagated. The
# functional ones are those that SDC names.
proc read_constraints {} {
    foreach mode {func shift} {
        read_sdc -mode $mode [expr {$mode eq "func" ? $::env(SDC) : "constraints/$mode.sdc"}]
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
    }
    set_mode func
}

# Worst slacks of every scene
proc report_scenes {} {
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        puts "Scene $scene"
        report_check_types -scenes $scene -max_delay -min_delay -digits 3
    }
}
