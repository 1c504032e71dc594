# crowberry_rx functional mode, as the layout of release 1.1 was built with it
#
# The layout of 1.1 is frozen, and the flow rebuilds it from these constraints so that it keeps
# its checksums. They differ from constraints/func.sdc only at the SPI inputs: here spi_mosi and
# spi_cs_n both take 0 to 40 ns after the rising spi_sck edge, and the MISO flop's recovery has no
# multicycle. Sign-off, the ECO's stages, the timing views and every timing check read
# constraints/func.sdc.

# crowberry_rx functional mode

# Clocks
create_clock -name clk -period 8.68 [get_ports clk]
create_clock -name adc_clk -period 34.72 [get_ports adc_clk]
create_clock -name spi_sck -period 100.0 [get_ports spi_sck]

set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -setup 1.042 [get_clocks adc_clk]
set_clock_uncertainty -setup 3.0 [get_clocks spi_sck]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Test mode off: the clock muxes pass adc_clk and spi_sck, and the reset synchronizers run
set_case_analysis 0 [get_ports test_mode]
# Scan enable low: every scan flop takes its functional D input
set_case_analysis 0 [get_ports scan_en]
# The tester leaves the scan inputs low outside scan mode, where they carry no data
set_case_analysis 0 [get_ports {scan_in[*]}]

source constraints/board.sdc

# ADC bus, against adc_clk at the pins
set adc_inputs [get_ports {adc_data[*] adc_frame}]
set_input_delay -clock adc_clk -max 14.0 $adc_inputs
set_input_delay -clock adc_clk -min 2.0 $adc_inputs

# SPI, against spi_sck at the pins
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -max 40.0 $spi_inputs
set_input_delay -clock spi_sck -min 0.0 $spi_inputs
# MISO leaves a falling-edge flop, so the 35 ns budget leaves it half a period less 35 ns.
set_output_delay -clock spi_sck -max 35.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# Chip reset
# rst_n is asynchronous and reaches only the reset synchronizers, so it gets a bound and no hold check
set_max_delay 8.68 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Scan outputs
# Outside shift the scan outputs carry the last flop of each chain and nothing reads them, so they
# get the same bound as irq and no hold check
set_max_delay 8.68 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# Interrupt
# irq is a flop output that the host samples at any time, so it gets a bound and no hold check
set_max_delay 8.68 -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]

# ADC and SPI to clk
# The held ADC frame and the held SPI command, address and write data are stable from their toggle
# until the clk side has taken them, and every other signal from these domains enters a two-flop
# synchronizer whose first stage may go metastable by design. The bound is taken between the clocks,
# so it cannot reach a path that starts and ends on one clock.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks {adc_clk spi_sck}] -to [get_clocks clk]
set_false_path -hold -from [get_clocks {adc_clk spi_sck}] -to [get_clocks clk]

# clk to SPI
# read_hold is loaded long before the SPI shift register samples it and is held while it shifts,
# and the chip reset of the SPI crossing state is released while spi_cs_n is high and SCK idle.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]

# ADC capture soft reset
# The soft reset bit crosses from clk into the adc_clk reset synchronizer, whose first stage may go metastable
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks adc_clk]
