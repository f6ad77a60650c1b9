# Hopeite-OFDR chip, single flat level: release 1.0
include = "signoff/hopeite.common.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# memory BIST with one macro output bit stuck; the bench binds into the
# macro cells for it, which the main bench may not do
[[extra_bench]]
top = "hopeite_tb"
files = ["tb/hopeite_tb.sv", "tb/hopeite_bist_faults.sv"]
plusargs = ["+test=bistfail"]
timescale = "1ns/1ps"
