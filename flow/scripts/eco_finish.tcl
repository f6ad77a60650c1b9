# Final database, DEF and netlist of the frame-check ECO

source flow/scripts/setup.tcl
read_db $flow_dir/5_3_eco.odb
set block [ord::get_db_block]

# The release's ring is already widened, so unlike release 1.0's finish
# nothing changes here
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def

set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[string match sg13g2_fill_* $master] || [string match sg13g2_Filler* $master] \
      || [string match sg13g2_Corner $master] || [string match bondpad_* $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $flow_dir/6_final.v
