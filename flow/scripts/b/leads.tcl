# Memory clock leads: windows, branches and trims

proc memory_clock_pin {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  error "[$gate getName] drives no memory"
}

proc memory_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      lappend gates $inst
    }
  }
  return $gates
}

# Registers that capture a memory's read data, found through the read logic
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
  if {[llength $found] == 0} {
    error "no capture register behind [$memory getName]"
  }
  return $found
}

# Lead of a memory at its clock pins: the earliest capture register's clock
# less the memory's, late arrivals for the slow corner and early ones for
# the fast corner. With one corner loaded both give that corner.
proc memory_lead {memory {side max}} {
  set registers [capture_clock_pins $memory]
  set arrivals [lmap pin $registers {get_property $pin arrival_${side}_rise}]
  set clocks [get_pins -of_objects [get_cells [$memory getName]] -filter "is_clock==1"]
  set memory_arrival [tcl::mathfunc::max {*}[lmap pin $clocks {get_property $pin arrival_${side}_rise}]]
  return [expr {[tcl::mathfunc::min {*}$arrivals] - $memory_arrival}]
}

proc memory_clock_arrival {memory side} {
  set clocks [get_pins -of_objects [get_cells [$memory getName]] -filter "is_clock==1"]
  return [tcl::mathfunc::max {*}[lmap pin $clocks {get_property $pin arrival_${side}_rise}]]
}

proc worst_slack {paths} {
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Slack of the read, of setup at the inputs and of hold at each input
proc memory_slacks {memory} {
  set name [$memory getName]
  set clocks [get_pins -of_objects [get_cells $name] -filter "is_clock==1"]
  set read [worst_slack [find_timing_paths -from $clocks -path_delay max -group_path_count 1]]
  set write [worst_slack [find_timing_paths -to [get_cells $name] -path_delay max -group_path_count 1]]
  set holds [lsort -real [lmap path [find_timing_paths -to [get_cells $name] -path_delay min \
    -group_path_count 2000 -endpoint_path_count 1] {get_property $path slack}]]
  return [list $read $write $holds]
}

# The window of a memory's lead at the slow corner, from its slacks at the
# present lead. A lead one unit longer gives the read one unit more and the
# inputs' setup one unit less. Hold at the inputs gains the fast corner's
# share of it (ratio), and no more inputs may stay short of the hold margin
# than release 1.1 put delay cells on. The upper bound is also what the
# tree can give (reach). Where the bounds cross, the upper one stands: the
# read and the inputs' hold are then left to repair, which can mend them,
# while no repair can give the tree an earlier net.
proc lead_window {lead ratio read write holds allowed reach {target 0.25} {hold_margin 0.05}} {
  set low_read [expr {$lead + $target - $read}]
  set high_setup [expr {$lead + $write - $target}]
  set low_hold -1e9
  if {[llength $holds] > $allowed} {
    set low_hold [expr {$lead + ($hold_margin - [lindex $holds $allowed]) / $ratio}]
  }
  set low [expr {max($low_read, $low_hold, 0.0)}]
  set high [expr {min($high_setup, $reach)}]
  set plan [expr {max(0.0, $high >= $low ? ($low + $high) / 2.0 : $high)}]
  return [list $low $high $plan $low_read $low_hold $high_setup]
}

# Tree nets with room under the fanout limit, with the arrival at their
# driver and its place. A net across a macro row from the gate is left
# out: Metal5 alone crosses a macro, east to west, so such a wire goes round
# the row.
proc tree_candidates {} {
  set block [ord::get_db_block]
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
    lappend candidates [list $net [get_property $output arrival_max_rise] $x $y]
  }
  return $candidates
}

proc crosses_macro {x y_low y_high} {
  if {![info exists ::macro_boxes]} {
    set ::macro_boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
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

# The branch of a memory: its own buffer at the tree net's driver, so that
# the leaf net keeps its length, and a repeater every 500 um on the way to
# the gate. The branch's cells are named lead_<index>_* and their output
# nets the same with _net, since a SPEF node name such as lead_1_branch:31
# reads as a pin of the cell when the net has the cell's name. At global
# route an unrepeated 1,700 um branch (round the reference row) took 1.05 ns
# through the gate, against 0.3 ns on a short one, because the gate saw the
# far end's slew.
proc branch_buffer_of {gate} {
  set head NULL
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match lead_* [[$driver getInst] getName]]} {
      break
    }
    set head [$driver getInst]
    set net [[$head findITerm A] getNet]
  }
  return $head
}

proc branch_cell {name net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  foreach supply {VDD VSS} {
    [$buffer findITerm $supply] connect [$block findNet $supply]
  }
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

proc hang_branch {gate index net x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # old chain out
  set clock [$gate findITerm CLK]
  set chain [$clock getNet]
  while {$chain ne "NULL"} {
    set driver [$chain getFirstOutput]
    if {$driver eq "NULL" || ![string match lead_* [[$driver getInst] getName]]} {
      break
    }
    set cell [$driver getInst]
    set next [[$cell findITerm A] getNet]
    $clock disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $chain
    set chain $next
  }
  $clock disconnect

  # Repeaters along an L that keeps off the macros: up at the source's x
  # if that side is clear, else along the source's row and up at the gate
  lassign [$gate getLocation] gate_x gate_y
  if {![crosses_macro $x [expr {min($y, $gate_y)}] [expr {max($y, $gate_y)}]]} {
    set corner [list $x $gate_y]
  } else {
    set corner [list $gate_x $y]
  }
  set first [expr {abs([lindex $corner 0] - $x) + abs([lindex $corner 1] - $y)}]
  set length [expr {$first + abs($gate_x - [lindex $corner 0]) + abs($gate_y - [lindex $corner 1])}]
  set repeaters [expr {int($length / (500.0 * $dbu))}]
  set output [branch_cell lead_${index}_branch $net $x $y]
  for {set repeater 1} {$repeater <= $repeaters} {incr repeater} {
    set along [expr {double($repeater) * $length / ($repeaters + 1)}]
    if {$along <= $first} {
      set share [expr {$first > 0 ? $along / $first : 0.0}]
      set point_x [expr {$x + $share * ([lindex $corner 0] - $x)}]
      set point_y [expr {$y + $share * ([lindex $corner 1] - $y)}]
    } else {
      set share [expr {($along - $first) / ($length - $first)}]
      set point_x [expr {[lindex $corner 0] + $share * ($gate_x - [lindex $corner 0])}]
      set point_y [expr {[lindex $corner 1] + $share * ($gate_y - [lindex $corner 1])}]
    }
    set output [branch_cell lead_${index}_repeat_$repeater $output $point_x $point_y]
  }
  $clock connect $output
}

# Delay stages between a memory's branch and its gate, beside the gate
proc add_trim_stage {gate index stage} {
  lassign [$gate getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin [get_pins [$gate getName]/CLK]
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 3.78}]] \
    -buffer_name lead_${index}_trim_$stage -net_name lead_${index}_trim_${stage}_net
}
