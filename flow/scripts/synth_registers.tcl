# Registers as the RTL writes them, run by ORFS after the design is read

# Register arrays to flops
# Synthesis would otherwise take each unpacked array as a memory and merge its
# write ports into a few wide words (the 32 words of records become two of 512
# bits). Mapped here, every flop keeps the word and bit of the RTL, such as
# records[4][31], and the equivalence check can pair it.
memory_collect
memory_map
opt_clean

# State machines in their RTL encoding
setattr -set fsm_encoding {"none"} w:*
