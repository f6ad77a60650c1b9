# Hopeite-OFDR chip, single flat level: corners, macros, modes, scan and
# crossings, shared by release 1.0 and the frame-check ECO of release 1.1
include = "signoff/hopeite.limits.toml"
patience = 4

# corners, with the pad library beside the standard cells
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# macros
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# modes
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/capture.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement"

# clock-domain crossings

# ADC FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_capture.u_fifo.write_gray", "u_core.u_capture.u_fifo.write_bin[3]"]
to = ["u_core.u_capture.u_fifo.u_write_sync.stage1"]
reason = "Gray-coded FIFO write pointer into core_clk. Bit 3 of the Gray code equals bit 3 of the binary pointer, so synthesis keeps one flop for both."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_capture.u_fifo.storage"]
to = ["u_core.u_capture.u_fifo.rd_data"]
reason = "FIFO words are read only while the synchronized write pointer shows them, and each word was written at least two core edges before its pointer arrives"

# sweep trigger
[[crossing]]
scheme = "synchroniser"
from = ["sweep_trig"]
to = ["u_core.u_capture.u_trig_sync.stage1"]
reason = "the laser trigger has no relation to any clock and lands in the capture synchronizer"

# SPI requests and acknowledges
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.request"]
to = ["u_core.u_spi.u_request_sync.stage1"]
reason = "request toggle from spi_sclk into core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.hold_addr", "u_core.u_spi.hold_data", "u_core.u_spi.frame_write", "u_core.u_spi.frame_read"]
to = ["u_core.u_spi.bus_addr", "u_core.u_spi.bus_wdata", "u_core.u_spi.bus_write", "u_core.u_spi.bus_read", "u_core.u_spi.ack"]
reason = "address, data and command are held from before the request toggles until the next word, and the core takes them on the synchronized toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.ack"]
to = ["u_core.u_spi.u_ack_sync.stage1"]
reason = "acknowledge toggle from core_clk back into spi_sclk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.bus_rdata"]
to = ["u_core.u_spi.shift"]
reason = "read data is held in the register file from before the acknowledge toggles, and the shift register loads it only once the synchronized acknowledge has answered the request"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_resets.u_core_sync.stage1", "u_core.u_resets.u_core_sync.stage2", "u_core.u_resets.u_adc_sync.stage1", "u_core.u_resets.u_adc_sync.stage2"]
modes = ["func", "bist"]
reason = "chip reset, asserted at once and released through a reset synchronizer in core_clk and in adc_clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func", "bist"]
reason = "the SPI shift logic is held in reset while spi_cs_n is high and spi_sclk does not run then, so the chip-select setup time of the interface specification stands in for a release synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core.u_resets.adc_hold"]
to = ["u_core.u_resets.u_adc_sync.stage1", "u_core.u_resets.u_adc_sync.stage2"]
modes = ["func", "bist"]
reason = "datapath or ADC reset request of 16 core cycles, asserted at once in adc_clk and released through the ADC reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_resets.u_adc_sync.stage2"]
to = ["u_core.u_resets.u_adc_seen.stage1"]
reason = "the core side leaves reset only after this synchronizer has seen the ADC side released, so that both FIFO pointers start together"

# test modes
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode every reset synchronizer is bypassed so that the tester drives each asynchronous reset from rst_n, which it holds inactive through shift and capture"

[[crossing]]
scheme = "other"
from = ["adc_main", "adc_aux", "spi_mosi"]
modes = ["shift", "capture"]
reason = "every register runs on core_clk in test mode and the tester changes these inputs only between shift and capture, within one core period and with no hold check"

# output pads into the board's 10 pF
[[timing.macro_pin]]
name = ["u_pad_sw_sel_*/pad", "u_pad_sw_en/pad", "u_pad_irq/pad", "u_pad_res_data_*/pad", "u_pad_res_valid/pad",
        "u_pad_res_clk/pad", "u_pad_spi_miso/pad", "u_pad_scan_out_*/pad"]
reason = "the specification's board load of 10 pF lies above the pads' Liberty limits (0.7 to 2.6 pF, 1.2 ns), within their tables (to 10 to 30 pF)"
