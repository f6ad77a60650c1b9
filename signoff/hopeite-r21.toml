# Hopeite-OFDR chip, release 2.1: release 2.0's function with the restart
# of a run during a capture mended, laid out anew by release 1.0's flow
include = "signoff/hopeite.common.toml"
design = "r21/design.json"

[files]
synth = "build/r21/flow/1_synth.v"
odb = "build/r21/flow/6_final.odb"
gds = "build/r21/flow/6_final.gds"

# memory BIST with one macro output bit stuck, on the patched bench
[[extra_bench]]
top = "hopeite_tb"
files = ["build/r21/src/tb/hopeite_tb.sv", "build/r21/src/tb/hopeite_bist_faults.sv"]
plusargs = ["+test=bistfail"]
timescale = "1ns/1ps"

# the result port's output registers follow the chip reset alone
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_resets.u_res_sync.stage1", "u_core.u_resets.u_res_sync.stage2"]
modes = ["func", "bist"]
reason = "chip reset of the result port's output registers, asserted at once and released through a reset synchronizer in res_clk; a datapath reset reaches them only through the core-side feed"
