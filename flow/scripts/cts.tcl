# Clock trees, timing repair with propagated clocks, and legal placement

source flow/scripts/setup.tcl
read_stage 3_place
set block [ord::get_db_block]

# Memory clock gates off the tree
# Left on the clock net, the gates go on a macro tree of their own, which
# clocked the memories 0.85 ns ahead of the registers. Balanced as plain
# sinks, they would clock each memory one gate delay after its capture
# registers. So each gate is fixed beside its memory's clock pin and is hung
# on the register tree once it stands, at the net whose arrival brings the
# memory in just ahead of the registers that capture its read data.
proc memory_clock_pin {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  error "[$gate getName] drives no memory"
}

set memory_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend memory_gates $inst
    [$inst findITerm CLK] disconnect
    set pin [[memory_clock_pin $inst] getBBox]
    $inst setLocation [$pin xMin] [$pin yMin]
  }
}
detailed_placement
foreach gate $memory_gates {
  $gate setPlacementStatus FIRM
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

# ADC tree into the capture column
# The detailed placer keeps every cell outside the column that is not in its
# group, and the tree's buffers are not. On the first try of this floorplan
# a leaf buffer of the ADC tree was legalized 150 um north of its registers,
# across the spectra row, so its net ran through the west channel. A tree
# buffer whose loads all lie in the column joins its group, from the leaves
# up, and so do the dummy loads on its net.
set capture_group [$block findGroup capture_column]
if {$capture_group eq "NULL"} {
  error "no capture_column group in the database"
}
proc in_capture_column {inst} {
  set group [$inst getGroup]
  return [expr {$group ne "NULL" && [$group getName] eq "capture_column"}]
}
proc dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}
set joined 0
set changed 1
while {$changed} {
  set changed 0
  foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} {
      continue
    }
    set driver ""
    set inside 1
    set loads 0
    set dummies {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[$iterm isInputSignal]} {
        if {[dummy_load $inst]} {
          lappend dummies $inst
        } else {
          incr loads
          if {![in_capture_column $inst]} {
            set inside 0
          }
        }
      }
    }
    if {$driver eq "" || !$inside || $loads == 0 || [in_capture_column $driver]} {
      continue
    }
    foreach inst [concat [list $driver] $dummies] {
      if {[$inst getGroup] eq "NULL"} {
        $capture_group addInst $inst
        incr joined
      }
    }
    set changed 1
  }
}
puts "Clock tree cells joined to the capture column: $joined"

# Memory clock gates onto the tree
set ::clock_tree_built 1
read_sdc flow/sdc/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]

# Target arrival at each memory: its earliest capture register, less the
# lead. The registers are found through the read logic, since the memory
# has no clock yet to time from.
proc capture_clock_pins {memory} {
  set found {}
  set seen {}
  set nets {}
  foreach iterm [$memory getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [string match *_DOUT* [[$iterm getMTerm] getName]]} {
      lappend nets [$iterm getNet]
    }
  }
  for {set level 0} {$level < 6 && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $seen $name] || [[$inst getMaster] isBlock]} { continue }
        dict set seen $name 1
        set clock_pins [get_pins -quiet -of_objects [get_cells $name] -filter "is_clock==1"]
        if {[llength $clock_pins] > 0} {
          lappend found {*}$clock_pins
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# The lead covers the gate's wire, whose estimate is optimistic on long hops.
# At 0.35 ns the ADC column floorplan's first try hung the u_ref_0 gate on a
# net 1,351 um away, clocked the memory 0.23 ns after the estimate, and
# left it 0.004 ns behind its capture registers at global route.
set memory_lead 0.55
set targets {}
foreach gate $memory_gates {
  set memory [[memory_clock_pin $gate] getInst]
  set arrivals {}
  foreach clock_pin [capture_clock_pins $memory] {
    lappend arrivals [get_property $clock_pin arrival_max_rise]
  }
  if {[llength $arrivals] == 0} {
    error "no capture register behind [$memory getName]"
  }
  dict set targets [$gate getName] [expr {[tcl::mathfunc::min {*}$arrivals] - $memory_lead}]
  puts [format "%s: %d capture registers, earliest clock %.3f ns" [$memory getName] [llength $arrivals] [tcl::mathfunc::min {*}$arrivals]]
}

# Register tree nets with room under the fanout limit: arrival at the
# driver's output and its location. A net whose driver lies across a macro
# row from the gate is left out. Metal5 is the only layer over a macro and
# runs east-west, so such a wire goes round the row: in the sixth run the
# u_ref_0 gate's 392 um hop to a leaf buffer below the reference row ran
# round it and clocked the memory 0.63 ns after its capture registers.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc crosses_macro {x y_low y_high} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y_low < $y0 && $y_high > $y1} {
      return 1
    }
  }
  return 0
}
proc reachable {x0 y0 x1 y1} {
  set y_low [expr {min($y0, $y1)}]
  set y_high [expr {max($y0, $y1)}]
  return [expr {![crosses_macro $x0 $y_low $y_high] || ![crosses_macro $x1 $y_low $y_high]}]
}

set candidates {}
foreach net [$block getNets] {
  if {![string match clknet_*core_clk_core_regs [$net getName]]} { continue }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || $loads >= 8} { continue }
  set output [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  lassign [$driver getAvgXY] - x y
  lappend candidates [list $net [get_property $output arrival_max_rise] $x $y $loads]
}

# The estimate of a memory's arrival from a net: the driver's arrival, the
# wire to the gate and the gate itself. A second round that corrected each
# estimate by its first error moved two reference gates to nets that came
# out later, so one round decides.
set wire_delay 0.0002
set gate_delay 0.25
foreach gate $memory_gates {
  lassign [$gate getLocation] gate_x gate_y
  set target [dict get $targets [$gate getName]]
  set best -1
  set best_cost 1e9
  set index 0
  foreach candidate $candidates {
    lassign $candidate net arrival x y loads
    if {$loads < 8 && [reachable $x $y $gate_x $gate_y]} {
      set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
      set estimate [expr {$arrival + $wire_delay * $distance + $gate_delay}]
      # 0.1 ns of error costs as much as 200 um of wire, and late costs
      # twice as much as early
      set error [expr {$estimate - $target}]
      set cost [expr {($error > 0 ? 2.0 * $error : -$error) + 0.0005 * $distance}]
      if {$cost < $best_cost} {
        set best $index
        set best_cost $cost
        set best_estimate $estimate
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best < 0} {
    error "no tree net with room for [$gate getName]"
  }
  set candidate [lindex $candidates $best]
  [$gate findITerm CLK] connect [lindex $candidate 0]
  lset candidates $best 4 [expr {[lindex $candidate 4] + 1}]
  puts [format "%s on %s, %.0f um away, estimate %.3f ns against %.3f" [$gate getName] \
    [[lindex $candidate 0] getName] $best_distance $best_estimate $target]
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

# Diodes at the pins of the memories and pads (flow/scripts/pin_diodes.tcl),
# after the tree and the repairs that could split those nets, and before
# the legal placement that puts them beside their pins
source flow/scripts/pin_diodes.tcl
puts "Pin diodes added: [place_pin_diodes]"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
source flow/scripts/memory_clocks.tcl
puts [format "Memory clocks: worst %.3f ns ahead of their capture registers" \
  [memory_clock_report $flow_dir/reports/4_cts_memory_clocks.txt]]

# Trunk rule
# Twice the minimum width and spacing on every clock net from the pad cell
# down to the nets that feed the leaf buffers. A net is a trunk when all of
# its loads are buffers, inverters or clock muxes.
create_ndr -name clock_trunk -width {*2} -spacing {*2}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set pass_cells {sg13g2_buf_* sg13g2_inv_* sg13g2_mux2_* sg13g2_slgcp_*}
set trunk_cells {sg13g2_buf_* sg13g2_inv_* sg13g2_mux2_* sg13g2_slgcp_*}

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
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    # a diode at a pad's or memory's clock pin leaves its net a trunk
    if {[string match sg13g2_antenna* $master]} {
      continue
    }
    incr loads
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
