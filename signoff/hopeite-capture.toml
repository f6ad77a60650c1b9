# Hopeite-OFDR chip, power and IR drop in test: at-speed capture by default,
# shift with -D mode=shift -D period=40, BIST with -D mode=bist -D window=bist
include = "signoff/hopeite.toml"
name = "hopeite-$mode"

[vars]
mode = "capture"
period = "8.68"
window = "capture"

# The bench's capture run shifts random data with a capture cycle in every
# 16, then runs BIST; its FIGURE lines mark the two windows.
[power]
mode = "$mode"
workload = "+test=capture +period_ns=$period"
from_ns = "${window}_from_ns"
to_ns = "${window}_to_ns"
