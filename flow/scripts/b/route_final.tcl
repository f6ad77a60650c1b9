# Final global route of the repaired database

source flow/scripts/setup.tcl
read_stage 5_1_1_ports
source flow/scripts/b/area.tcl
set ::clock_tree_built 1
read_sdc flow/sdc/flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
pin_access

# This route gets 30 iterations a round: with 10, the first run to GDS kept
# one overflow here, a Metal2 jog at the upper right corner of u_ref_1 on a
# trunk net, after three rounds that took the trunk rule off three nets.
# Only this route decides the stage, and it is not allowed congestion, so
# that an overflow left after its iterations stops the stage. The sixth
# run's first route above kept 26 overflows on Metal4 over u_ref_1, which
# this one cleared, and the stage had failed on the first route's warning.
# The congestion report file is no guide here: after the clean route it
# still listed the first route's overflows.
global_route -congestion_report_file $flow_dir/reports/5_1_grt_final_congestion.rpt \
  -congestion_iterations 30 -verbose

# Timing on global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
source flow/scripts/memory_clocks.tcl
puts [format "Memory clocks: worst %.3f ns ahead of their capture registers" \
  [memory_clock_report $flow_dir/reports/5_1_grt_memory_clocks.txt]]

report_area_by_kind $flow_dir/reports/5_1_grt_area.txt

write_stage 5_1_grt
