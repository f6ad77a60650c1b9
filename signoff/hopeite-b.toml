# Hopeite-OFDR chip, release 1.2: release 1.1's function in a new base spin
# with spare cells, shared tie cells and a clock lead for each memory
include = "signoff/hopeite.common.toml"
design = "eco/design.json"

[files]
synth = "build/eco/flow/1_synth.v"
odb = "build/b/flow/6_final.odb"
gds = "build/b/flow/6_final.gds"

# memory BIST with one macro output bit stuck, on the patched bench
[[extra_bench]]
top = "hopeite_tb"
files = ["build/eco/src/tb/hopeite_tb.sv", "build/eco/src/tb/hopeite_bist_faults.sv"]
plusargs = ["+test=bistfail"]
timescale = "1ns/1ps"
