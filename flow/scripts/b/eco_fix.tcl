# Timing fixes on the routed database: setup at slow, or hold at both corners

# Setup is repaired with the slow corner alone. Hold is repaired with both
# corners loaded, so that no delay cell costs setup at slow; with both
# loaded the divided result clock takes the slow latency up to its divider
# at the fast corner too, so the res_div endpoints and the ports, whose
# hold cells went in before the final global route, are left out of it.
set flow_dir $::env(FLOW_DIR)
set step $::env(ECO_STEP)
set output $::env(ECO_OUT)
set corners [expr {$step eq "hold" ? {slow fast} : [list $::env(ECO_CORNER)]}]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $flow_dir/$::env(ECO_IN).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc flow/sdc/flow.sdc
set_propagated_clock [all_clocks]

# Extraction rewrites the wires in memory, so it runs in a session of its
# own for each corner, and the repair sessions read it back from SPEF
if {$step eq "extract"} {
  source flow/scripts/extract.tcl
  write_corner_spef $flow_dir/${output}_[lindex $corners 0].spef [lindex $corners 0]
  exit
}

# The resizer estimates the nets that it changes from placement, and the
# others keep their extracted values
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $flow_dir/${output}_$corner.spef
}

# Clock nets stay as they are, and flops keep their size: a larger flop
# rarely finds a run of filler sites free of Metal2 near it. The flop
# masters are barred rather than the flops marked dont_touch, since the
# resizer stops on a dont_touch load pin (RSZ-3006, RSZ-3009).
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
  }
}
if {$step eq "setup"} {
  set_dont_use [get_lib_cells {*/sg13g2_sdf* */sg13g2_df* */sg13g2_dl*}]
}

# The flow's own SDC times scan paths at the core clock, which the test
# modes do not
set_false_path -setup -from [get_ports {scan_en test_mode}]
set_false_path -setup -to [get_ports {scan_out*}]
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [[$inst getMaster] getName]
}
report_worst_slack -max
report_worst_slack -min
if {$step eq "setup"} {
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  repair_timing -setup -setup_margin 0.12 -skip_pin_swap -verbose
} else {
  set_false_path -hold -from [get_clocks {res_div res_clk}]
  set_false_path -hold -to [get_clocks {res_div res_clk}]
  set_false_path -hold -to [all_outputs]
  repair_timing -hold -hold_margin 0.04 -setup_margin 0.1 -verbose
}
report_worst_slack -max
report_worst_slack -min

# Nets of new and resized cells lose their old wiring, which no longer
# starts at a pin: extraction wrote such a net into the SPEF with no
# connections, and the next session could not read it (STA-1670). They are
# routed again.
set unwired 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $existing $name] && [dict get $existing $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
}
puts "nets of new and resized cells unwired: $unwired"
write_db $flow_dir/$output.odb
