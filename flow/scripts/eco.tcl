# Hold ECO on the routed database at one corner

# One corner a session. With both corners loaded, the divided result clock
# takes the slow latency up to its divider at the fast corner too, and
# repair then sees hold misses of several ns on the res_div registers that
# sign-off does not see.
set flow_dir $::env(FLOW_DIR)
set corner $::env(ECO_CORNER)
set output $::env(ECO_OUT)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $flow_dir/$::env(ECO_IN).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc flow/sdc/flow.sdc
set_propagated_clock [all_clocks]

# Routed parasitics
# Extraction rewrites the wires in memory, and the router then stops on
# non-orthogonal segments (DRT-1010), so the parasitics are extracted in a
# session of their own and read back here from SPEF.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $flow_dir/${output}_$corner.spef
if {$::env(ECO_STEP) eq "extract"} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  exit
}
read_spef $spef
report_worst_slack -max
report_worst_slack -min
report_tns

set block [ord::get_db_block]
set locations {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental

# Scan enable
# The flow leaves scan_en without a hold check, so that placement and the
# tree do not put delay cells on each of its loads. Shift mode launches it
# at 0 ns against the pins, so here the check comes back and delay cells
# go in at the root, right after the pad, until the worst load has 0.1 ns.
unset_path_exceptions -hold -from [get_ports scan_en]
proc scan_enable_hold {} {
  set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay min] 0]
  return [get_property $path slack]
}
set dbu [$block getDbUnitsPerMicron]
lassign [[[$block findInst u_pad_scan_en] findITerm p2c] getAvgXY] - pad_x pad_y
set location [list [expr {double($pad_x) / $dbu}] [expr {double($pad_y) / $dbu}]]
for {set count 0} {$count < 6 && [scan_enable_hold] < 0.1} {incr count} {
  puts [format "scan_en hold %.3f ns, delay cell %d" [scan_enable_hold] [expr {$count + 1}]]
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects [get_pins u_pad_scan_en/p2c]] \
    -location $location -buffer_name scan_enable_delay_$count
}
puts [format "scan_en hold %.3f ns after %d delay cells" [scan_enable_hold] $count]

# At the fast corner the other misses after the tree were at the result
# port, where the forwarded res_clk's path through its mux and pad is the
# longer one. At the slow corner they are the memory inputs.
repair_timing -hold -hold_margin 0.05 -verbose
detailed_placement
check_placement -verbose

# Wires of every net on a new, moved or resized cell are taken up, and only those
# nets are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  odb::dbWire_destroy [$net getWire]
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route \
  -output_drc $flow_dir/reports/${output}_drc.rpt \
  -verbose 1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_antennas -report_file $flow_dir/reports/${output}_antennas.rpt

write_db $flow_dir/$output.odb
