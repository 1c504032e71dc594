# crowberry-rx specification limits

kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 32,000 cells
cells = 64000

[limits]
# 21.6 mV per rail, taken at the typical corner's 1.2 V supply
ir_drop_pct = 1.8

[timing]
max_delay_ns = 8.68

# Functional clocks
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "adc_clk"
modes = ["func", "bist"]
period_ns = 34.72
uncertainty_ns = [0.05, 1.042]

[[timing.clock]]
name = "spi_sck"
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# ADC bus, against the forwarded clock
[[timing.port]]
name = "adc_data*"
modes = ["func", "bist"]
input_ns = [2.0, 14.0]
against = "pin"

[[timing.port]]
name = "adc_frame"
modes = ["func", "bist"]
input_ns = [2.0, 14.0]
against = "pin"

# SPI
[[timing.port]]
name = "spi_mosi"
modes = ["func", "bist"]
input_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "spi_cs_n"
modes = ["func", "bist"]
input_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [0.0, 35.0]
against = "pin"

# Tester
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
against = "pin"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
against = "pin"

# Board: package pin, trace and one receiver, 8 pF on every port. The kit's
# tri-state pads are characterized up to 10 pF at the pad pin, where the bond
# pad's own metal adds to the board load.
[[timing.port]]
name = "*"
modes = ["func", "shift", "bist"]
driver = "sg13g2_buf_4"
load_ff = 8000

# Power virus, over the four coincident decodes
[power]
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# Signal routing on Metal1 to Metal5 is measured by the project's own check:
# the routing check's top layer counts ports, and the chip's ports are bond
# pads on TopMetal2.
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

# Payload latency: 80,000 cycles divided by the decoder lanes
[[goal]]
figure = "decode_latency_lane_cycles"
value = "bench_decode_latency_cycles * bench_decoder_lanes"
max = 80000

# Die outline at RTL freeze: 2.60 mm2 of cells and macros (the routed chip of
# commit e728c78) at 52% core utilization is a 2,237 um core; with the 350 um
# pad ring margin on each side, a die of at most 2,937.7 um square.
[[goal]]
figure = "die_area_um2"
max = 8630000
