# Delay cells by memory on a final database (HOLDS_DB), written to HOLDS_OUT

read_db $::env(HOLDS_DB)
source flow/scripts/b/memory_holds.tcl
write_memory_hold_cells $::env(HOLDS_OUT)
