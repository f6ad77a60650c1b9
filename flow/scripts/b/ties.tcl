# Shared tie cells

# Position of a point along a Hilbert curve over a square of 2^order cells a
# side. Pins taken in this order stay close together in both directions.
proc hilbert_index {order x y} {
  set index 0
  for {set side [expr {1 << ($order - 1)}]} {$side > 0} {set side [expr {$side >> 1}]} {
    set right [expr {($x & $side) > 0}]
    set up [expr {($y & $side) > 0}]
    incr index [expr {$side * $side * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# The floorplan gives every tied pin a tie cell of its own, and global
# placement puts each one beside its pin. Here the pins are taken along a
# Hilbert curve, and runs of up to eight pins whose bounding box stays within
# the span share the tie cell nearest their centre. The span keeps each tie
# net inside its neighbourhood on Metal1 and Metal2.
proc share_ties {master_name {span 150.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set order 12
  set cell [expr {double(max([$core dx], [$core dy])) / (1 << $order)}]
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] - x y
        set grid_x [expr {min((1 << $order) - 1, max(0, int(($x - [$core xMin]) / $cell)))}]
        set grid_y [expr {min((1 << $order) - 1, max(0, int(($y - [$core yMin]) / $cell)))}]
        lappend pins [list [hilbert_index $order $grid_x $grid_y] $x $y $iterm $inst $net]
      }
    }
  }
  set pins [lsort -integer -index 0 $pins]

  # runs of pins
  set limit [expr {$span * $dbu}]
  set runs {}
  set run {}
  foreach pin $pins {
    lassign $pin - x y
    if {[llength $run] > 0} {
      if {[llength $run] == 8 || max($x_high, $x) - min($x_low, $x) + max($y_high, $y) - min($y_low, $y) > $limit} {
        lappend runs $run
        set run {}
      }
    }
    if {[llength $run] == 0} {
      lassign [list $x $x $y $y] x_low x_high y_low y_high
    }
    set x_low [expr {min($x_low, $x)}]
    set x_high [expr {max($x_high, $x)}]
    set y_low [expr {min($y_low, $y)}]
    set y_high [expr {max($y_high, $y)}]
    lappend run $pin
  }
  if {[llength $run] > 0} {
    lappend runs $run
  }

  # one tie cell a run
  set removed 0
  foreach run $runs {
    set centre_x [expr {[tcl::mathop::+ {*}[lmap member $run {lindex $member 1}]] / double([llength $run])}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap member $run {lindex $member 2}]] / double([llength $run])}]
    set keep [lindex [lsort -real -index 0 [lmap member $run {
      list [expr {abs([lindex $member 1] - $centre_x) + abs([lindex $member 2] - $centre_y)}] $member
    }]] 0 1]
    set keep_net [lindex $keep 5]
    foreach member $run {
      lassign $member - - - iterm inst net
      if {$net eq $keep_net} {
        continue
      }
      $iterm disconnect
      $iterm connect $keep_net
      set loads 0
      foreach other [$net getITerms] {
        incr loads [$other isInputSignal]
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
    }
    [lindex $keep 4] setLocation [expr {round($centre_x)}] [expr {round($centre_y)}]
  }
  puts [format "%s: %d tied pins on %d tie cells, %d removed" $master_name [llength $pins] [llength $runs] $removed]
}
