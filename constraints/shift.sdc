# crowberry_rx scan mode

# Clock
# In test mode the adc_clk and spi_sck roots are muxed to clk, so one clock times the whole core
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Mode
# Test mode on: clock muxes select clk and the reset synchronizers pass rst_n straight through
set_case_analysis 1 [get_ports test_mode]
# The tester holds the chip reset released for the whole scan test
set_case_analysis 1 [get_ports rst_n]
# The tester holds spi_cs_n low so the SPI shift logic is out of reset and can shift
set_case_analysis 0 [get_ports spi_cs_n]
# The tester holds the ADC and SPI data inputs still, so capture sees constants there
set_case_analysis 0 [get_ports {adc_data[*] adc_frame spi_mosi}]

source constraints/board.sdc

# Tester
set_input_delay -clock clk -max 10.0 [get_ports {scan_in[*]}]
set_input_delay -clock clk -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock clk -max 10.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]

# scan_en is left free so that shift and capture paths are both timed. It changes only while the
# tester holds clk, so it gets a bound for its buffer tree and no hold check.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# Functional outputs
# irq and spi_miso carry no test data, so they only get the same bound as in functional mode
set_max_delay 8.68 -ignore_clock_latency -to [get_ports {irq spi_miso}]
set_false_path -hold -to [get_ports {irq spi_miso}]
