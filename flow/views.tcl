# Hand-off views of one corner: Liberty timing model, LEF abstract and SPEF

source flow/scenes.tcl

set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
set sdc $::env(VIEW_SDC)
file mkdir $views

# One corner a session, because with several loaded the model of the fast corner takes the slow
# clock-to-output and hides hold misses at the next level up.
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $::env(FINAL_DIR)/$top.odb
read_sdc $sdc
set_propagated_clock [all_clocks]

# Parasitics
# The kit's extraction rules hold one nominal model. The slow and fast views scale its capacitance
# by 1.12 and 0.88, as sign-off does for its max and min corners.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set_extraction_rules_file $rules
extract_parasitics -ext_model_file $rules
set nominal $views/${top}_${corner}_nominal.spef
write_spef $nominal
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set handle [open $nominal]
set text [read $handle]
close $handle
if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text] != 1} {
    error "no C_UNIT line in $nominal"
}
set handle [open $views/${top}_$corner.spef w]
puts -nonewline $handle $text
close $handle
file delete $nominal
read_spef $views/${top}_$corner.spef

# Views for the repository
# Their first line, which names the writing tool's build, is replaced by one that says how they
# were made, so that a view rebuilt from the same layout with another build of the tool is equal.
proc restamp {path pattern header} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {[regsub "^\[^\n\]*generated-by:\[^\n\]*\n" $text "$header\n" text] != 1} {
        error "no generated-by line at the top of $path"
    }
    foreach {from to} $pattern {
        if {[regsub -all $from $text $to text] == 0} {
            error "no match for $from in $path"
        }
    }
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

# The model takes every supply at the core's voltage. The pads' I/O supply is set to the pad
# library's voltage at this corner.
set io_volts [dict get {slow 3.00 typ 3.30 fast 3.60} $corner]
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
restamp $views/${top}_$corner.lib [list {voltage_map\("IOVDD", [0-9.]+\)} "voltage_map(\"IOVDD\", $io_volts)"] \
    "/* $top timing model, $corner corner, functional mode; written by make views (flow/views.tcl) from the final layout */"
if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
    restamp $views/$top.lef {} "# $top abstract, written by make views (flow/views.tcl) from the final layout"
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
