include = "signoff/crowberry_rx.limits.toml"
name = "crowberry_rx-eco1"
design = "eco/design.json"
patience = 3

# DRC decks
# Whole runs leave out the kit's extra rules: their flat, single-thread part takes about three hours
# on this chip. They run by hand, with --only drc and a copy of this file with the key set to true,
# on the GDS of a candidate or release beside its whole run; the run record says on which GDS.
[decks]
extra_rules = false

[files]
synth = "build/eco/synth/crowberry_rx.v"
def = "build/eco/final/crowberry_rx.def"
gds = "build/eco/final/crowberry_rx.gds"

# The routed chip of 1.1 is the start
[frozen]
start = "build/final/crowberry_rx.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the change stage removes the gates and buffers of 1.1 whose outputs the changed endpoints no longer read (eco/frozen_except.py lists them from the stage's counts)"
except = [
    "_063899_",
    "_063919_",
    "_063952_",
    "_071808_",
    "_072416_",
    "_072542_",
    "_072578_",
    "_072611_",
    "_072748_",
    "_081195_",
    "_082617_",
    "_082854_",
    "_082864_",
    "_082865_",
    "_082883_",
    "_083356_",
    "_083402_",
    "_083463_",
    "_083475_",
    "_083476_",
    "_083684_",
    "_083726_",
    "_084401_",
    "_091618_",
    "_091924_",
    "_091989_",
    "_092020_",
    "_092021_",
    "_092022_",
    "_092023_",
    "_092024_",
    "_092496_",
    "_099469_",
    "_099470_",
    "_099471_",
    "_099472_",
    "_099473_",
    "_099474_",
    "_099475_",
    "_099613_",
    "_099619_",
    "_099634_",
    "_099874_",
    "_099875_",
    "_099876_",
    "_100188_",
    "_100190_",
    "_103504_",
    "_103633_",
    "_103634_",
    "_103635_",
    "_103636_",
    "_103637_",
    "_103638_",
    "_103639_",
    "_103640_",
    "_103641_",
    "_103686_",
    "_103687_",
    "_103688_",
    "_103691_",
    "_103768_",
    "_103769_",
    "_103770_",
    "_103771_",
    "_103772_",
    "_103787_",
    "_103789_",
    "_103790_",
    "_103791_",
    "_103820_",
    "_103821_",
    "_103902_",
    "_103903_",
    "_103904_",
    "_103912_",
    "_105910_",
    "_105935_",
    "_106843_",
    "macro_clock_buffer18739",
    "macro_clock_buffer18740",
    "macro_clock_buffer18741",
    "macro_clock_buffer18742",
    "macro_clock_buffer18743",
    "macro_clock_buffer18744",
    "rebuffer19947",
    "rebuffer8981",
    "remap20132",
    "remap20171",
    "remap20179",
    "remap20180",
]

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
# make eco-release-views copies them from build/eco/views into views/eco1/, and make signoff writes
# them again, so the committed files must stay those of the ECO's final layout.
[[rebuilt]]
committed = "views/eco1/crowberry_rx.lef"
built = "build/eco/views/crowberry_rx.lef"
#
[[rebuilt]]
committed = "views/eco1/crowberry_rx_*.lib"
built = "build/eco/views/crowberry_rx_*.lib"
#
[[rebuilt]]
committed = "views/eco1/crowberry_rx_*.sdc"
built = "build/eco/views/crowberry_rx_*.sdc"

# Faults for the project's own checks
# The own checks on the ECO's layout are the base's scripts, whose faults the base's configuration
# plants; two more here show them failing on the ECO's own inputs.
# The RTL of 1.1 under the patched bench: its wrappers leave A_MEN and A_BIST_MEN open in shift
# and capture, which the enable checkers bound to the macros must report.
[[fault]]
name = "enables_open_in_scan"
build = "make eco-src && cp rtl/*.sv build/eco/src/rtl/"
command = "make eco-scan-guard"
says = "while scan_en is high"

# A collar that raises A_BIST_MEN together with A_BIST_EN, against the data sheet's rule
[[fault]]
patch = "tests/faults/collar_enable_at_bist_en.patch"
build = "make eco-src"
command = "make eco-scan-guard"
says = "with an enable high"

# The scan shift check with the macro guard, on 1.1's final netlist, whose macro enables follow the
# shifted collar state
[[fault]]
name = "enables_open_in_shift_netlist"
build = "cp build/final/crowberry_rx.v build/eco/final/crowberry_rx.v"
command = "make scan-shift CHECKS_DIR=build/eco/checks SCAN_NETLIST=build/eco/final/crowberry_rx.v MACRO_GUARD=1"
says = "scan_shift: FAIL"
needs = ["build/final/crowberry_rx.v", "build/eco/final/crowberry_rx.v", "build/layout/scan_chains.txt"]

# The placed DEF of 1.1 in place of its routed one, which the window judges beside the ECO's
[[fault]]
name = "eco_utilization_before_tree"
build = "cp build/layout/place.def build/final/crowberry_rx.def"
command = "make utilization CHECK_DEF=build/eco/final/crowberry_rx.def UTILIZATION_START=build/final/crowberry_rx.def CHECKS_DIR=build/eco/checks"
says = "utilization: FAIL"
needs = ["build/layout/place.def", "build/final/crowberry_rx.def", "build/eco/final/crowberry_rx.def"]
