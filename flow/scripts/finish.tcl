# Final database, DEF for streaming and the netlist for gate-level simulation

source flow/scripts/setup.tcl

read_db $flow_dir/5_3_eco.odb
set block [ord::get_db_block]

source flow/scripts/ring.tcl
widen_outer_ring VDD 12.0

# every pin of a memory or pad, and every gate that one drives, has its diode
source flow/scripts/pin_diodes.tcl
puts "Pin diodes: [check_pin_diodes $flow_dir/reports/6_pin_diodes.txt] targets served"

# Outputs
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def

# Fillers, pad fillers, corners and bond pads have no function, and the
# bond pad has no simulation model, so they stay out of the netlist.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[string match sg13g2_fill_* $master] || [string match sg13g2_Filler* $master] \
      || [string match sg13g2_Corner $master] || [string match bondpad_* $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $flow_dir/6_final.v
