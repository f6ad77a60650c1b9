# Implementation constraints: the mission clocks with test_mode and scan_en
# left free, so that placement, the tree and repair see the scan paths too

source flow/sdc/clocks.tcl
source flow/sdc/electrical.tcl
source flow/sdc/mission.tcl
source flow/sdc/async.tcl

# Scan data, at the core clock
set_input_delay -clock core_clk -max 0.0 [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock core_clk -max 0.0 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[*]}]

# test_mode is static and scan_en settles long before any capture pulse, so
# both are bounded to one core period
set_input_delay -clock core_clk 0.0 [get_ports {test_mode scan_en}]
set_max_delay 8.68 -ignore_clock_latency -from [get_ports {test_mode scan_en}]
# no hold check on the two static controls
set_false_path -hold -from [get_ports {test_mode scan_en}]

# With test_mode free the SPI slave also runs on core_clk, so its ports
# would meet spi_sclk's 20 ns budgets inside one core period. The tester
# drives and reads them only at shift speed, which the shift mode times.
set_false_path -from [get_clocks core_clk] -to [get_ports spi_miso]
set_false_path -from [get_ports {spi_mosi spi_cs_n}] -to [get_clocks core_clk]

# The same holds for the ADC inputs: core_clk reaches the ADC port registers
# only through the test clock mux, and in test the tester drives these pins at
# the timing that the capture and shift modes give them
set_false_path -from [get_ports {adc_main[*] adc_aux[*]}] -to [get_clocks core_clk]

# multicycle paths
source flow/sdc/paths.tcl
