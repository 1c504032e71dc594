include = "signoff/crowberry_rx.limits.toml"
design = "design.json"
patience = 3

# DRC decks
# Whole runs leave out the kit's extra rules: their flat, single-thread part takes about three hours
# on this chip. They run by hand, with --only drc and a copy of this file with the key set to true,
# on the GDS of a candidate or release beside its whole run; the run record says on which GDS.
[decks]
extra_rules = false

[files]
synth = "build/synth/crowberry_rx.v"
def = "build/final/crowberry_rx.def"
gds = "build/final/crowberry_rx.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Pad ring
[[macro]]
name = "sg13g2_IOPadIn"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["tb/models/sg13g2_IOPadIn.v"]
lib = { slow = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_IOPadOut16mA"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["tb/models/sg13g2_IOPadOut16mA.v"]
lib = { slow = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_IOPadTriOut16mA"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["tb/models/sg13g2_IOPadTriOut16mA.v"]
lib = { slow = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_IOPadVdd"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["tb/models/sg13g2_IOPadVdd.v"]
lib = { slow = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_IOPadVss"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["tb/models/sg13g2_IOPadVss.v"]
lib = { slow = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_IOPadIOVdd"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["tb/models/sg13g2_IOPadIOVdd.v"]
lib = { slow = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_IOPadIOVss"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["tb/models/sg13g2_IOPadIOVss.v"]
lib = { slow = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_Corner"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["tb/models/sg13g2_Corner.v"]

[[macro]]
name = "sg13g2_Filler200"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["tb/models/sg13g2_Filler200.v"]

[[macro]]
name = "sg13g2_Filler1000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["tb/models/sg13g2_Filler1000.v"]

[[macro]]
name = "sg13g2_Filler2000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["tb/models/sg13g2_Filler2000.v"]

[[macro]]
name = "sg13g2_Filler4000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["tb/models/sg13g2_Filler4000.v"]

[[macro]]
name = "sg13g2_Filler10000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["tb/models/sg13g2_Filler10000.v"]

[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
model = ["scripts/bondpad_70x70.v"]
lib = { slow = "signoff/views/bondpad_70x70_slow.lib", typical = "signoff/views/bondpad_70x70_typ.lib", fast = "signoff/views/bondpad_70x70_fast.lib" }

# Coverage
[[coverage.exclude]]
module = "decoder_output"
text = ["default: state <= IDLE;"]
reason = "state is only ever written with IDLE, WAIT_SLOT and RUN and resets to IDLE, so its fourth code never occurs and no input reaches the default arm"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# Corners, with the pads' own views
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Output pads
# The board's 8 pF lies above each output pad's Liberty max_capacitance (0.66 pF for the 4 mA
# pad, 2.1 and 2.2 pF for the 16 mA ones) but inside its delay tables, which reach 10 pF (4 mA and
# tri-state 16 mA) and 15 pF (16 mA). No core cell drives these pins, so the limit cannot be met.
[[timing.macro_pin]]
name = [
    "u_pad_irq.u_cell/pad",
    "u_pad_spi_miso.u_cell/pad",
    "u_pad_scan_out_0.u_cell/pad",
    "u_pad_scan_out_1.u_cell/pad",
    "u_pad_scan_out_2.u_cell/pad",
    "u_pad_scan_out_3.u_cell/pad",
]
reason = "pad outside pins drive the 8 pF board load, within the pads' delay tables"


# Crossings
# The shift mode's SDC holds rst_n at 1, so rst_n starts no crossing there and has no entry for it.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the chip reset is asserted asynchronously and released through a two-flop synchronizer in each of clk and adc_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc.request_toggle", "u_core.u_spi.req_toggle"]
reason = "request toggles of the ADC frame and SPI request handshakes, taken by two-flop synchronizers in clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_reset_sync.sync_stage2", "u_core.u_registers.adc_soft_reset"]
reason = "the ADC capture's reset state into clk, and the ADC capture soft reset request into the adc_clk reset synchronizer, each a single flop output"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_adc.held_frame", "u_core.u_adc.held_error"]
reason = "held for a whole frame; frame_q and frame_error load only on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.held_command", "u_core.u_spi.held_addr", "u_core.u_spi.held_wdata"]
reason = "held from the request toggle until the clk side has taken them on the synchronized toggle"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi.read_hold"]
to = ["u_core.u_spi.miso_shift"]
reason = "loaded in clk at least 720 ns before the SPI shift register takes it at the last dummy or data bit, and held for 34.7 ns after (host unit bench, read_data_margins)"

[[crossing]]
scheme = "other"
from = ["u_core.u_core_reset_sync.sync_stage2"]
reason = "the clk-domain chip reset also clears the SPI side's crossing state; it is released while spi_cs_n is high and SCK idle, which the interface requires for 200 ns after rst_n"

# Hand-off views
# make release-views copies them from the build into views/, and make views writes them again in
# every whole run, so the committed files must stay those of the final layout.
[[rebuilt]]
committed = "views/crowberry_rx.lef"
built = "build/views/crowberry_rx.lef"

[[rebuilt]]
committed = "views/crowberry_rx_*.lib"
built = "build/views/crowberry_rx_*.lib"

[[rebuilt]]
committed = "views/crowberry_rx_*.sdc"
built = "build/views/crowberry_rx_*.sdc"

# Faults for the project's own checks
# Each plants a bad input into the copy's build (or its RTL) and runs the check as make signoff
# does. The idle ratio's two netlist simulations take about 20 minutes, so its fault runs only at
# a release.
# The placed DEF lacks the clock tree and the repair buffers, about three points of utilization.
[[fault]]
name = "utilization_before_tree"
build = "cp build/layout/place.def build/final/crowberry_rx.def"
command = "make utilization"
says = "utilization: FAIL"
needs = ["build/layout/place.def", "build/final/crowberry_rx.def"]

[[fault]]
name = "signal_on_topmetal1"
build = "python3 tests/faults/signal_on_topmetal1.py build/final/crowberry_rx.def"
command = "make signal-layers"
says = "signal_layers: FAIL"
needs = ["build/final/crowberry_rx.def"]

[[fault]]
name = "close_tm2_lines"
build = "python3 tests/faults/close_tm2_lines.py build/final/crowberry_rx.gds"
command = "make tm2-spacing"
says = "tm2_spacing: FAIL"
needs = ["build/final/crowberry_rx.gds"]

# The maps are drawn from a sample of the IR analysis in tests/cases/ir, because the analysis of
# the run itself lies in the sign-off command's own folder.
[[fault]]
name = "empty_vss_drop_file"
build = "sed -i '2,$d' tests/cases/ir/VSS.voltage.csv"
command = "make ir-maps IR_DIR=tests/cases/ir"
says = "holds no voltages"

# The four demodulator datapath gates held open, so the datapaths are clocked in carrier sense.
[[fault]]
name = "open_datapath_gates"
build = "python3 tests/faults/open_clock_gates.py build/final/crowberry_rx.v u_core.u_demod_0.u_datapath_gate.u_cell u_core.u_demod_1.u_datapath_gate.u_cell u_core.u_demod_2.u_datapath_gate.u_cell u_core.u_demod_3.u_datapath_gate.u_cell"
command = "make idle-ratio"
says = "idle_ratio: FAIL"
needs = ["build/final/crowberry_rx.v", "build/final/crowberry_rx.def", "build/views/crowberry_rx_typ.spef"]
release = true

[[fault]]
patch = "tests/faults/irq_status_unknown.patch"
command = "make four-state"
says = "four-state: FAIL"
needs = ["build/final/crowberry_rx.v"]

[[fault]]
name = "swapped_scan_links"
build = "python3 scripts/swap_scan_links.py build/final/crowberry_rx.v build/layout/scan_chains.txt --chain 2 --positions 1000 1001 --out build/final/crowberry_rx.v"
command = "make scan-shift"
says = "scan_shift: FAIL"
needs = ["build/final/crowberry_rx.v", "build/layout/scan_chains.txt"]
