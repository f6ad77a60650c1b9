# Clock trees, timing repair with propagated clocks, and legal placement

source flow/scripts/setup.tcl
read_stage 3_place
set block [ord::get_db_block]

# Memory clock gates off the tree
# The tree builder puts the gates in front of the memories on a macro tree of
# their own, which clocked the memories 0.85 ns ahead of the registers. The
# gates are taken off the clock net here and hung one level above the leaf
# buffers once the tree stands, so the memories see the registers' latency.
set memory_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend memory_gates $inst
    [$inst findITerm CLK] disconnect
  }
}
puts "Memory clock gates off the tree: [llength $memory_gates]"

# Clock trees
# The kit's fanout limit of 8 holds on clock nets too, so a leaf cluster takes
# at most eight sinks and the trunks get a buffer every 200 um. The tree is
# built without its own rules, since repair after the tree can stop with
# ODB-0445 on nets that carry one. The trunk rule is set at the end.
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 \
  -repair_clock_nets \
  -apply_ndr none

# Fanout
# The builder left the SPI tree's root buffer with 16 loads in the first run
# to GDS (sign-off electrical: clkbuf_0_u_core/spi_clk_int, 16 against 8).
# Any tree net with more than eight loads has them split by position into
# groups of at most eight, each behind a buffer of its own at its centre.
set split_nets 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName] $x $y]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set loads [lsort -real -index 2 $loads]
  set dbu_here [$block getDbUnitsPerMicron]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member inst pin x y
      lappend pins [get_pins [$inst getName]/$pin]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members]
    set location [list [expr {double($sum_x) / $count / $dbu_here}] [expr {double($sum_y) / $count / $dbu_here}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location \
      -buffer_name clksplit_${split_nets}_$group -net_name clknet_split_${split_nets}_$group
  }
  puts "[$net getName]: [llength $loads] loads split into $groups groups"
  incr split_nets
}
puts "Tree nets split for fanout: $split_nets"

# Nets one level above the leaves: every load is a leaf buffer of the
# register tree, and there is room for one more load under the fanout limit
proc is_leaf_buffer {inst} {
  if {![string match clkbuf_* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [string match clkbuf_* [[$load getInst] getName]]} {
          return 0
        }
      }
    }
  }
  return 1
}

set dbu [$block getDbUnitsPerMicron]
set candidates {}
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} {
    continue
  }
  set loads 0
  set sum_x 0
  set sum_y 0
  set above_leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_leaf_buffer $inst]} {
      set above_leaf 0
      break
    }
    incr loads
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  if {$above_leaf && $loads > 0 && $loads < 8} {
    lappend candidates [list $net [expr {$sum_x / $loads}] [expr {$sum_y / $loads}] $loads]
  }
}

# Each gate first moves beside the clock pin of its memory, so that the
# gated wire is short and the gate is hung on a net near the memory
proc memory_clock_pin {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return [$iterm getBBox]
    }
  }
  error "[$gate getName] drives no memory"
}

foreach gate $memory_gates {
  set pin [memory_clock_pin $gate]
  $gate setLocation [$pin xMin] [$pin yMin]
}
detailed_placement

foreach gate $memory_gates {
  lassign [$gate getLocation] gate_x gate_y
  set best {}
  set best_distance 1e12
  foreach candidate $candidates {
    lassign $candidate net x y loads
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$loads < 8 && $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no tree net with room for [$gate getName]"
  }
  set net [lindex $best 0]
  [$gate findITerm CLK] connect $net
  set index [lsearch -exact $candidates $best]
  lset candidates $index 3 [expr {[lindex $best 3] + 1}]
  puts [format "%s on %s, %.0f um from its leaf buffers" [$gate getName] [$net getName] [expr {double($best_distance) / $dbu}]]
}

# Constraints again, now against the built tree
set ::clock_tree_built 1
read_sdc flow/sdc/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tree figures before repair
set clock_report $flow_dir/reports/4_cts_clocks.txt
report_clock_latency -scenes slow > $clock_report
report_clock_latency -scenes fast >> $clock_report
report_clock_skew -setup -scenes slow >> $clock_report
report_clock_skew -hold -scenes fast >> $clock_report
report_worst_slack -max
report_worst_slack -min
report_tns

detailed_placement
estimate_parasitics -placement

# Setup, then hold at both corners
repair_timing -setup -verbose
repair_timing -hold -hold_margin 0.08 -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# Trunk rule
# Twice the minimum width and spacing on every clock net from the pad cell
# down to the nets that feed the leaf buffers. A net is a trunk when all of
# its loads are buffers, inverters or clock muxes.
create_ndr -name clock_trunk -width {*2} -spacing {*2}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set pass_cells {sg13g2_buf_* sg13g2_inv_* sg13g2_mux2_* sg13g2_slgcp_*}
set trunk_cells {sg13g2_buf_* sg13g2_inv_* sg13g2_mux2_*}

set pending {}
foreach port {core_clk adc_clk spi_sclk} {
  set pad [$block findInst u_pad_$port]
  foreach iterm [$pad getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}
lappend pending [[[$block findInst u_core/u_clocks/u_res_div] findITerm Q] getNet]
set seen {}
set trunks 0
set leaves 0
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set all_trunk 1
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set is_trunk_cell 0
    foreach pattern $trunk_cells {
      if {[string match $pattern $master]} {
        set is_trunk_cell 1
      }
    }
    # a clock mux passes the clock on its data pins only
    if {[string match sg13g2_mux2_* $master] && [[$iterm getMTerm] getName] eq "S"} {
      set is_trunk_cell 0
    }
    if {!$is_trunk_cell} {
      set all_trunk 0
    }
    foreach pattern $pass_cells {
      if {[string match $pattern $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  if {$all_trunk && $loads > 0} {
    $net setNonDefaultRule $trunk_rule
    incr trunks
  } else {
    incr leaves
  }
}
puts "Clock nets: $trunks trunks with the double rule, $leaves leaf nets"

write_stage 4_cts
