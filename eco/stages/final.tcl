# ECO 1: final database, DEF and netlists of the changed chip

source flow/settings.tcl
open_stage repair no

set final $::env(FINAL_DIR)
file mkdir $final
write_db $final/$top.odb
write_def $final/$top.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $final/$top.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
    $final/${top}_power.v
report_design_area
