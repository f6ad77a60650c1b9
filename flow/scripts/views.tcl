# Hand-off views of the final database at one corner or in one mode: netlists,
# abstract, parasitics, constraints and a timing model

# One corner and one mode a session, so that the timing model of the fast
# corner carries fast clock-to-output only, and no mode's constraints are
# left over in another's SDC
set flow_dir $::env(FLOW_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set views $flow_dir/views
file mkdir $views
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $flow_dir/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc flow/sdc/$mode.sdc
set_propagated_clock [all_clocks]

# Constraints of the mode, written out flat
if {$corner eq "slow"} {
  write_sdc -no_timestamp $views/hopeite_chip_$mode.sdc
}
if {$mode ne "func"} {
  exit
}

# the timing model sees the parasitics only once they are read back; the
# SPEF carries the corner's capacitance factor (extract.tcl)
source flow/scripts/extract.tcl
write_corner_spef $views/hopeite_chip_$corner.spef $corner
read_spef $views/hopeite_chip_$corner.spef
write_timing_model -library_name hopeite_chip_$corner $views/hopeite_chip_$corner.lib

# Corner-free views, written with the slow corner
if {$corner ne "slow"} {
  exit
}
write_abstract_lef -bloat_occupied_layers $views/hopeite_chip.lef

# Fillers, pad fillers, corners and bond pads stay out of the simulation
# netlists, as in the flow's final netlist. The LVS netlist keeps every
# instance with its supply pins, because sign-off's LVS compares each pin of
# each instance of the database, fillers included.
set block [ord::get_db_block]
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[string match sg13g2_fill_* $master] || [string match sg13g2_Filler* $master] \
      || [string match sg13g2_Corner $master] || [string match bondpad_* $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $views/hopeite_chip.v
write_verilog -include_pwr_gnd -remove_cells $physical $views/hopeite_chip_pg.v
write_verilog -include_pwr_gnd $views/hopeite_chip_lvs.v
