# Hopeite-OFDR chip, release 1.1: the frame check byte, made as an ECO on
# the routed release 1.0 database
include = "signoff/hopeite.common.toml"
design = "eco/design.json"

[files]
synth = "build/eco/flow/1_synth.v"
odb = "build/eco/flow/6_final.odb"
gds = "build/eco/flow/6_final.gds"

# memory BIST with one macro output bit stuck, on the patched bench
[[extra_bench]]
top = "hopeite_tb"
files = ["build/eco/src/tb/hopeite_tb.sv", "build/eco/src/tb/hopeite_bist_faults.sv"]
plusargs = ["+test=bistfail"]
timescale = "1ns/1ps"

# ---- written by flow/scripts/eco_frozen.py from the ECO's lists
# the release 1.0 database as the start; the lists come from the ECO's run
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Metal5", "TopMetal1", "TopMetal2"]
reason = "the ECO removes the 158 gates that its new logic leaves without loads, and puts its 8 new check flops on leaf clock nets that have room"
except = [
  "u_core/u_result/_7599_",
  "u_core/u_result/_7598_",
  "u_core/u_result/_6688_",
  "u_core/u_result/_6687_",
  "u_core/u_result/_6686_",
  "u_core/u_result/_7025_",
  "u_core/u_result/_7027_",
  "u_core/u_result/_7026_",
  "u_core/u_result/_7024_",
  "u_core/u_result/_6685_",
  "u_core/u_result/_6679_",
  "u_core/u_result/_7063_",
  "u_core/u_result/_7062_",
  "u_core/u_result/_6684_",
  "u_core/u_result/_7068_",
  "u_core/u_result/_6681_",
  "u_core/u_result/_7084_",
  "u_core/u_result/_7067_",
  "u_core/u_result/_6683_",
  "u_core/u_result/_7082_",
  "u_core/u_result/_7647_",
  "u_core/u_result/_7589_",
  "u_core/u_result/_7588_",
  "u_core/u_result/_6678_",
  "u_core/u_result/_6677_",
  "u_core/u_result/_7586_",
  "u_core/u_result/_7023_",
  "u_core/u_result/_4974_",
  "u_core/u_result/_4966_",
  "u_core/u_result/_7628_",
  "u_core/u_result/_7627_",
  "u_core/u_result/_7626_",
  "u_core/u_result/_7624_",
  "u_core/u_result/_7623_",
  "u_core/u_result/_7622_",
  "u_core/u_result/_7621_",
  "u_core/u_result/_7620_",
  "u_core/u_result/_7617_",
  "u_core/u_result/_7619_",
  "u_core/u_result/_7616_",
  "u_core/u_result/_7615_",
  "u_core/u_result/_7611_",
  "u_core/u_result/_7607_",
  "u_core/u_result/_7606_",
  "u_core/u_result/_7737_",
  "u_core/u_result/_7736_",
  "u_core/u_result/_7735_",
  "u_core/u_result/_7734_",
  "u_core/u_result/_7730_",
  "u_core/u_result/_7729_",
  "u_core/u_result/_7727_",
  "u_core/u_result/_7733_",
  "u_core/u_result/_7732_",
  "u_core/u_result/_7777_",
  "u_core/u_result/_7776_",
  "u_core/u_result/_7775_",
  "u_core/u_result/_7774_",
  "u_core/u_result/_7773_",
  "u_core/u_result/_7772_",
  "u_core/u_result/_7771_",
  "u_core/u_result/_7770_",
  "u_core/u_result/_7767_",
  "u_core/u_result/_7769_",
  "u_core/u_result/_7766_",
  "u_core/u_result/_7765_",
  "u_core/u_result/_7764_",
  "u_core/u_result/_7763_",
  "u_core/u_result/_7762_",
  "u_core/u_result/_6680_",
  "u_core/u_result/_7801_",
  "u_core/u_result/_7800_",
  "u_core/u_result/_7799_",
  "u_core/u_result/_7798_",
  "u_core/u_result/_7797_",
  "u_core/u_result/_7796_",
  "u_core/u_result/_7795_",
  "u_core/u_result/_7794_",
  "u_core/u_result/_7793_",
  "u_core/u_result/_7850_",
  "u_core/u_result/_7849_",
  "u_core/u_result/_7848_",
  "u_core/u_result/_7847_",
  "u_core/u_result/_7846_",
  "u_core/u_result/_7845_",
  "u_core/u_result/_7604_",
  "u_core/u_result/_7843_",
  "u_core/u_result/_7842_",
  "u_core/u_result/_7841_",
  "u_core/u_result/_7840_",
  "u_core/u_result/_7838_",
  "u_core/u_result/_7839_",
  "u_core/u_result/_7837_",
  "u_core/u_result/_7835_",
  "u_core/u_result/_7836_",
  "u_core/u_result/_7834_",
  "u_core/u_result/_7867_",
  "u_core/u_result/_7866_",
  "u_core/u_result/fanout9689",
  "u_core/u_result/_7865_",
  "u_core/u_result/_7864_",
  "u_core/u_result/_7863_",
  "u_core/u_result/_7862_",
  "u_core/u_result/_7861_",
  "u_core/u_result/_7860_",
  "u_core/u_result/_7859_",
  "u_core/u_result/_7858_",
  "u_core/u_result/_7857_",
  "u_core/u_result/_7856_",
  "u_core/u_result/_7854_",
  "u_core/u_result/_7855_",
  "u_core/u_result/_7853_",
  "u_core/u_result/_7851_",
  "u_core/u_result/_7852_",
  "u_core/u_result/_7896_",
  "u_core/u_result/_7895_",
  "u_core/u_result/_7894_",
  "u_core/u_result/_7893_",
  "u_core/u_result/_7892_",
  "u_core/u_result/_7891_",
  "u_core/u_result/_7603_",
  "u_core/u_result/_7083_",
  "u_core/u_result/_7890_",
  "u_core/u_result/_7889_",
  "u_core/u_result/_7888_",
  "u_core/u_result/_7887_",
  "u_core/u_result/_7618_",
  "u_core/u_result/_7885_",
  "u_core/u_result/_7886_",
  "u_core/u_result/_7884_",
  "u_core/u_result/_7882_",
  "u_core/u_result/_7883_",
  "u_core/u_result/_7881_",
  "u_core/u_result/_7844_",
  "u_core/u_result/_7917_",
  "u_core/u_result/_7916_",
  "u_core/u_result/_7915_",
  "u_core/u_result/_7914_",
  "u_core/u_result/_7913_",
  "u_core/u_result/_7609_",
  "u_core/u_result/_7608_",
  "u_core/u_result/_7731_",
  "u_core/u_result/_7605_",
  "u_core/u_result/_7912_",
  "u_core/u_result/_7911_",
  "u_core/u_result/_7910_",
  "u_core/u_result/_7909_",
  "u_core/u_result/_7908_",
  "u_core/u_result/_7907_",
  "u_core/u_result/_7906_",
  "u_core/u_result/_7768_",
  "u_core/u_result/_7904_",
  "u_core/u_result/_7905_",
  "u_core/u_result/_7903_",
  "u_core/u_result/_7902_",
  "u_core/u_result/_7601_",
  "u_core/u_result/_7600_",
  "u_core/u_result/_7901_",
  "u_core/u_result/fanout8867",
  "u_core/u_result/crc\\[0\\]$_DFFE_PN0P_",
  "u_core/u_result/crc\\[1\\]$_DFFE_PN0P_",
  "u_core/u_result/crc\\[2\\]$_DFFE_PN0P_",
  "u_core/u_result/crc\\[3\\]$_DFFE_PN0P_",
  "u_core/u_result/crc\\[4\\]$_DFFE_PN0P_",
  "u_core/u_result/crc\\[5\\]$_DFFE_PN0P_",
  "u_core/u_result/crc\\[6\\]$_DFFE_PN0P_",
  "u_core/u_result/crc\\[7\\]$_DFFE_PN0P_",
]

# no existing cell moves, and only the nets whose pins changed are routed
# (394), patched where removed pins were (4) or removed
# with their dead driver (158); sign-off counts all three as rerouted
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 556
