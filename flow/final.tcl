# Final database, DEF and netlist of the routed chip for sign-off and the GDS

source flow/settings.tcl
open_stage eco no

set final $::env(FINAL_DIR)
file mkdir $final

# Parasitics are left to sign-off, which extracts the routed DEF itself.
write_db $final/$top.odb
write_def $final/$top.def

# The netlist leaves out fill cells, which hold no logic and no pins but their supplies.
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $final/$top.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
    $final/${top}_power.v

report_design_area
