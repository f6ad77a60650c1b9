# Global routing of the clock-tree database

source flow/scripts/setup.tcl
read_stage 4_cts
set ::clock_tree_built 1
read_sdc flow/sdc/flow.sdc
set_propagated_clock [all_clocks]

# Layers
# The floorplan keeps signals on Metal2 to Metal5 and already put the
# tracks on the cells' grid. Metal2 and Metal3 carry most pin access, so
# they get the largest reductions to keep detailed routing fast. Metal3
# keeps more than Metal2: a gcell that a macro's lower edge cuts has only
# about five Metal3 tracks, and at 0.45 and 0.5 one such gcell at the corner
# of R1 overflowed by one track with a clock net of double width and a
# register-file net in it.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Overflow is allowed so that the congestion report and the database are
# written, and the stage then fails on it. Once a round of extra iterations
# ends with overflow, the router takes the trunk rule off a congested clock
# net and starts another round. Release 2.0's placement needed more than 10
# iterations here; the rule came off clknet_7_36_0 and the next round
# crashed on a heap underflow (GRT-0183). Each round gets 30, as the final
# route below does.
pin_access
global_route -congestion_report_file $flow_dir/reports/5_1_grt_congestion.rpt \
  -congestion_iterations 30 -allow_congestion -verbose

# Antennas are repaired after detailed routing: the incremental reroute
# after a repair here had not finished in 18 minutes

# Repair on global-route parasitics
# The routes are longer than placement's estimates where nets go round the
# macros: without this step func setup read -3.43 ns, from capture's control
# gates driving 0.27 pF with 3.7 ns slews. The repaired netlist is routed
# again from scratch, because the incremental reroute stopped on a heap
# underflow (GRT-0183).
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

# Slew and load margins
# The sixth run's ECO found nets over their slew limit that the detailed
# route had taken round a macro row. The global routes already show those
# detours, so nets within 20% of a slew or load limit are buffered here,
# before the routes are final. A maximum wire length of half the kit's
# 1,471 um as well put in 1,405 buffers against 379 without it, and gained
# nothing at this stage, so none is set.
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -skip_pin_swap
detailed_placement
check_placement -verbose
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

write_stage 5_1_grt
