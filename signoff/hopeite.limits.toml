# Hopeite-OFDR chip, the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# about 30,000 cells planned; a ceiling at twice that
cells = 60000

[limits]
# 2% at 1.25 times the peak load, checked on the functional workload
ir_drop_pct = 1.6

# Signal wires stay on Metal1 to Metal5. The routing limit on signal layers
# also counts ports, and the chip's signal ports are the bond pads on
# TopMetal2, so only the supply layers are bounded here.
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
# a crossing or asynchronous input lands within one core period
max_delay_ns = 8.68

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist", "capture"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "adc_clk"
modes = ["func", "bist"]
period_ns = 17.36
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "spi_sclk"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "res_div"
modes = ["func", "bist"]
period_ns = 17.36
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "res_clk"
modes = ["func", "bist"]
period_ns = 17.36
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.26]

# ADC channels, against adc_clk at its pin
[[timing.port]]
name = "adc_main*"
modes = ["func", "bist"]
input_ns = [1.5, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

[[timing.port]]
name = "adc_aux*"
modes = ["func", "bist"]
input_ns = [1.5, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

# result port, against the forwarded res_clk
[[timing.port]]
name = "res_data*"
modes = ["func", "bist"]
output_ns = [0.0, 7.8]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

[[timing.port]]
name = "res_valid"
modes = ["func", "bist"]
output_ns = [0.0, 7.8]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

# SPI, against spi_sclk
[[timing.port]]
name = "spi_mosi"
modes = ["func", "bist"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

[[timing.port]]
name = "spi_cs_n"
modes = ["func", "bist"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

# scan ports and scan enable at the 25 MHz shift clock
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

# every other pin: board driver and 10 pF
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# sustained rate, from the workload run of the bench
[[goal]]
figure = "bench_fiber_cycles"
max = 10240

# outline at 52% utilization, fixed at RTL freeze: a square die of at most
# 3,000 um a side
[[goal]]
figure = "die_area_um2"
max = 9000000

[[goal]]
figure = "die_squareness_um"
value = "die_width_um - die_height_um"
min = 0
max = 0
