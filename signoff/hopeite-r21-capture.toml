# Hopeite-OFDR chip, release 2.1, power and IR drop in test: at-speed
# capture by default, shift with -D mode=shift -D period=40, BIST with
# -D mode=bist -D window=bist
include = "signoff/hopeite-r21.toml"
name = "hopeite-r21-$mode"

[vars]
mode = "capture"
period = "8.68"
window = "capture"

[power]
mode = "$mode"
workload = "+test=capture +period_ns=$period"
from_ns = "${window}_from_ns"
to_ns = "${window}_to_ns"
