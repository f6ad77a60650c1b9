# Hold cells on scan_en and the result ports at the fast corner, ahead of the final global route

# One corner a session: with both loaded, the divided result clock takes the
# slow latency up to its divider at the fast corner too.
set flow_dir $::env(FLOW_DIR)
define_corners fast
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $flow_dir/5_1_0_repair.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc flow/sdc/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# insert_buffer legalizes each new cell at once, and its placer crashes
# (signal 8 in pointOffMacro) unless check_placement has read the rows in
check_placement

# Scan enable
# The flow leaves scan_en without a hold check, so that placement and the
# tree do not put delay cells on each of its loads. Shift mode launches it
# at 0 ns against the pins, so the check comes back here and delay cells go
# in right after the pad, until the worst load has 0.6 ns at the fast
# corner. Routing and later buffering of the long wire behind them cost up
# to 0.5 ns in release 1.0.
unset_path_exceptions -hold -from [get_ports scan_en]
proc scan_enable_hold {} {
  set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay min] 0]
  return [get_property $path slack]
}
lassign [[[$block findInst u_pad_scan_en] findITerm p2c] getAvgXY] - pad_x pad_y
set location [list [expr {double($pad_x) / $dbu}] [expr {double($pad_y) / $dbu}]]
for {set count 0} {$count < 6 && [scan_enable_hold] < 0.6} {incr count} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects [get_pins u_pad_scan_en/p2c]] \
    -location $location -buffer_name scan_enable_delay_$count
}
puts [format "scan_en hold %.3f ns after %d delay cells" [scan_enable_hold] $count]

# Result ports
# The forwarded res_clk leaves through its own pad into the board's 10 pF,
# and its rising edge there is about 0.5 ns slower than a falling result
# bit, so the result outputs need hold cells ahead of their pads. Each cell
# keeps 1 ns of the port's setup slack, and each port gets 0.15 ns of hold
# here for what routing takes.
proc port_slack {port kind} {
  set path [lindex [find_timing_paths -to [get_ports $port] -path_delay $kind] 0]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}
set delay_cells 0
foreach port [get_ports {res_valid res_data[*]}] {
  set name [get_full_name $port]
  set pad ""
  foreach iterm [[$block findNet $name] getITerms] {
    if {[string match sg13g2_IOPadOut* [[[$iterm getInst] getMaster] getName]]} {
      set pad [[$iterm getInst] getName]
    }
  }
  if {$pad eq ""} {
    error "no output pad on $name"
  }
  lassign [[[$block findInst $pad] findITerm c2p] getAvgXY] - pin_x pin_y
  set pin_location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
  set tag [regsub -all {[^A-Za-z0-9]} $name _]
  for {set count 0} {$count < 4 && [port_slack $name min] < 0.15 && [port_slack $name max] > 1.0} {incr count} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pad/c2p] \
      -location $pin_location -buffer_name result_hold_${tag}_$count -net_name result_hold_${tag}_net_$count
    incr delay_cells
  }
  puts [format "%s hold %.3f ns after %d delay cells" $name [port_slack $name min] $count]
}
puts "result ports: $delay_cells delay cells"

detailed_placement
check_placement -verbose
write_db $flow_dir/5_1_1_ports.odb
