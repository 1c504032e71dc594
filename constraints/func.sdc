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
# Mode 0: the host changes MOSI after the falling SCK edge, valid within 40 ns, and the port samples
# it on the rising edge.
set_input_delay -clock spi_sck -clock_fall -max 40.0 [get_ports spi_mosi]
set_input_delay -clock spi_sck -clock_fall -min 0.0 [get_ports spi_mosi]
# spi_cs_n falls at least 50 ns before the first rising SCK edge and changes only while SCK is low.
# The latest change is therefore 50 ns after a rising edge, and the earliest is taken at the
# rising edge itself, which is earlier than the rule allows.
set_input_delay -clock spi_sck -max 50.0 [get_ports spi_cs_n]
set_input_delay -clock spi_sck -min 0.0 [get_ports spi_cs_n]
# The MISO flop is the only one on the falling edge, and spi_cs_n releases its reset. Its first
# falling edge after spi_cs_n falls comes after the first rising edge, so at least 100 ns after the
# release at 10 MHz, and the recovery check is taken one period later than the default edge. The
# removal check stays on the falling edge before the change.
set_multicycle_path -setup 2 -from [get_ports spi_cs_n] -fall_to [get_clocks spi_sck]
set_multicycle_path -hold 1 -from [get_ports spi_cs_n] -fall_to [get_clocks spi_sck]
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
