# Detailed routing, antenna repair and filler cells

source flow/scripts/setup.tcl
read_stage 5_1_grt
set ::clock_tree_built 1
read_sdc flow/sdc/flow.sdc
set_propagated_clock [all_clocks]

set route_args [list \
  -output_drc $flow_dir/reports/5_2_route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1]
detailed_route {*}$route_args

# Antennas
# Diodes go beside the gates of each failing net, and the router then reroutes
# only what moved. Two rounds at most.
for {set round 1} {$round <= 2} {incr round} {
  if {![repair_antennas sg13g2_antennanp -ratio_margin 10]} {
    break
  }
  detailed_route {*}$route_args
}
check_antennas -report_file $flow_dir/reports/5_2_route_antennas.rpt

# Filler cells, no decap
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_stage 5_2_route
