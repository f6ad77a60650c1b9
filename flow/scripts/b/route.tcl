# Global routing of the clock-tree database

source flow/scripts/setup.tcl
read_stage 4_cts
source flow/scripts/b/leads.tcl
source flow/scripts/b/trunks.tcl
source flow/scripts/b/area.tcl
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
# written, and the stage then fails on it. The router repeats its rounds of
# extra iterations while it takes the trunk rule off congested clock nets,
# so each round is capped at 10.
pin_access
global_route -congestion_report_file $flow_dir/reports/5_1_grt_congestion.rpt \
  -congestion_iterations 10 -allow_congestion -verbose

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

# Lead trims
# Each branch was hung one tree level early. Buffer stages go in front of
# the gate until the lead at the slow corner comes within 0.05 ns of its
# plan, and the tree is left alone after this.
set plans {}
set handle [open $flow_dir/4_cts_leads.tsv]
foreach line [lrange [split [string trim [read $handle]] "\n"] 1 end] {
  set fields [split $line \t]
  dict set plans [lindex $fields 0] [lindex $fields 3]
}
close $handle
set stage_delay 0.11
set index 0
foreach gate [memory_gates] {
  set memory [[memory_clock_pin $gate] getInst]
  set name [$memory getName]
  set buffer [branch_buffer_of $gate]
  if {![regexp {^lead_([0-9]+)_branch$} [$buffer getName] -> index]} {
    error "[$gate getName] has no branch of its own"
  }
  set plan [dict get $plans $name]
  set stages 0
  for {set round 0} {$round < 4} {incr round} {
    set lead [memory_lead $memory max]
    set count [expr {int(round(($lead - $plan) / $stage_delay))}]
    if {$lead - $plan <= 0.05 || $count < 1} {
      break
    }
    for {set stage 0} {$stage < $count} {incr stage} {
      add_trim_stage $gate $index $stages
      incr stages
    }
    estimate_parasitics -global_routing
  }
  puts [format "%s: %d trim stages, lead %.3f ns at global route against a plan of %.3f" \
    $name $stages [memory_lead $memory max] $plan]
}

# Register clock pins far out on a leaf net
# The tree builder hangs a few registers on a leaf buffer whose other loads
# lie several hundred um away. Sign-off holds register clock pins to 150 ps
# at typical, and release 1.0's ECO put a buffer of the leaf's kind beside
# each register over that at slow. Here it is done before the final route.
proc buffer_far_clock_pins {slew_limit} {
  set block [ord::get_db_block]
  set trunk_rule [$block findNonDefaultRule clock_trunk]
  set far {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $slew_limit} { continue }
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} { continue }
    lappend far $pin
  }
  set count 0
  foreach pin $far {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set net_name [$net getName]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} {
      error "clock net $net_name has no driving cell"
    }
    puts [format "clock pin %s on %s: slew %.3f ns" [get_full_name $pin] $net_name [get_property $pin slew_max]]
    lassign [$iterm getAvgXY] - x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name far_clock_buffer_$count -net_name far_clock_net_$count
    # A leaf net whose registers all went behind such buffers now feeds
    # buffers only, so it is a trunk net of the tree and takes the trunk
    # rule (the fifth run's layout check found two such nets without it).
    set only_buffers 1
    foreach other [$net getITerms] {
      set master [[[$other getInst] getMaster] getName]
      if {[$other isInputSignal] && ![string match sg13g2_antenna* $master] && ![regexp {^sg13g2_(buf|inv)_} $master]} {
        set only_buffers 0
      }
    }
    if {$only_buffers && $trunk_rule ne "NULL" && [$net getNonDefaultRule] eq "NULL"} {
      $net setNonDefaultRule $trunk_rule
      puts "clock net $net_name now feeds buffers only: trunk rule"
    }
    incr count
  }
  return $count
}
detailed_placement
check_placement
puts "far clock pins: [buffer_far_clock_pins 0.15] buffers"
mark_clock_trunks

# Setup with margin, then hold at the memories' inputs that the trims moved
set_false_path -setup -from [get_ports {scan_en test_mode}]
set_false_path -setup -to [get_ports {scan_out*}]
repair_timing -setup -setup_margin 0.2 -skip_pin_swap
repair_timing -hold -hold_margin 0.08 -setup_margin 0.2
unset_path_exceptions -setup -from [get_ports {scan_en test_mode}]
unset_path_exceptions -setup -to [get_ports {scan_out*}]
detailed_placement
check_placement -verbose
write_stage 5_1_0_repair
