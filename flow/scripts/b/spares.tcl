# Spare cells

namespace eval spares {
  # Two rows a group, lower row first; each row's inputs share tie cells
  # beside them, eight pins a tie cell (the kit's fanout limit)
  variable rows_of_group {
    {sg13g2_sdfrbpq_1 sg13g2_buf_1 sg13g2_inv_1 sg13g2_inv_1}
    {sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_mux2_1 sg13g2_xor2_1}
  }
  # Every input goes low, RESET_B too, so the flop sits in reset with a
  # known output
  variable tie_master sg13g2_tielo
  variable pins_per_tie 8

  # Every free row site lies within this reach (x + y) of a group's centroid.
  # The grid is drawn for less, and groups go in until the insertion reach
  # holds, so that legalization has room to move them.
  variable reach 200.0
  variable grid_reach 190.0
  variable insertion_reach 194.0

  # There is no global route at placement, and the routing-demand map
  # (RUDY) cannot be read from Tcl here: gui::dump_heatmap ends in GUI-0072
  # without the GUI, and the Python API hands out the Rudy object without
  # its methods. So a spot counts as full when the placed cells cover more
  # than density_limit of the free row area in a 50 um window around it;
  # the placer spreads to 0.60, and the windows above 0.70 on the
  # release 1.0 placement all sit at macro pin edges.
  variable window 50.0
  variable density_limit 0.70
  variable bin 10.0
}

proc spares::kind {master} {
  regsub {_[0-9]+$} [string range $master 7 end] {} kind
  return $kind
}

# Each row's spans free of hard blockages, in DBU, by the row's y
proc spares::read_rows {} {
  variable block
  variable spans
  variable row_orient
  variable row_height
  variable site_width
  variable origin_x
  variable origin_y
  set core [$block getCoreArea]
  set origin_x [$core xMin]
  set origin_y [$core yMin]
  set blockages {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getInstance] eq "NULL" && [$blockage getMaxDensity] == 0} {
      set box [$blockage getBBox]
      lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  array unset spans
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    set row_height [$site getHeight]
    set site_width [$site getWidth]
    set y [$box yMin]
    set row_orient($y) [$row getOrient]
    set free [list [list [$box xMin] [$box xMax]]]
    foreach blocked $blockages {
      lassign $blocked bx1 by1 bx2 by2
      if {$by2 <= $y || $by1 >= [$box yMax]} {
        continue
      }
      set cut {}
      foreach span $free {
        lassign $span x1 x2
        if {$bx2 <= $x1 || $bx1 >= $x2} {
          lappend cut $span
          continue
        }
        if {$bx1 > $x1} {
          lappend cut [list $x1 $bx1]
        }
        if {$bx2 < $x2} {
          lappend cut [list $bx2 $x2]
        }
      }
      set free $cut
    }
    foreach span $free {
      lappend spans($y) $span
    }
  }
}

# Placed cell area and free row area in bins
proc spares::read_density {} {
  variable block
  variable bin
  variable bin_dbu
  variable cell_area
  variable row_area
  variable spans
  variable row_height
  variable origin_x
  variable origin_y
  set bin_dbu [expr {round($bin * [$block getDbUnitsPerMicron])}]
  array unset cell_area
  array unset row_area
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set key [expr {(([$box xMin] + [$box xMax]) / 2 - $origin_x) / $bin_dbu}],[expr {(([$box yMin] + [$box yMax]) / 2 - $origin_y) / $bin_dbu}]
    set cell_area($key) [expr {[info exists cell_area($key)] ? $cell_area($key) : 0.0}]
    set cell_area($key) [expr {$cell_area($key) + double([$master getWidth]) * [$master getHeight]}]
  }
  foreach y [array names spans] {
    set by [expr {($y + $row_height / 2 - $origin_y) / $bin_dbu}]
    foreach span $spans($y) {
      lassign $span x1 x2
      for {set bx [expr {($x1 - $origin_x) / $bin_dbu}]} {$origin_x + $bx * $bin_dbu < $x2} {incr bx} {
        set low [expr {max($x1, $origin_x + $bx * $bin_dbu)}]
        set high [expr {min($x2, $origin_x + ($bx + 1) * $bin_dbu)}]
        set key $bx,$by
        set row_area($key) [expr {[info exists row_area($key)] ? $row_area($key) : 0.0}]
        set row_area($key) [expr {$row_area($key) + double($high - $low) * $row_height}]
      }
    }
  }
}

proc spares::density {x y} {
  variable window
  variable bin
  variable bin_dbu
  variable cell_area
  variable row_area
  variable origin_x
  variable origin_y
  set half [expr {int(round($window / $bin / 2))}]
  set cx [expr {($x - $origin_x) / $bin_dbu}]
  set cy [expr {($y - $origin_y) / $bin_dbu}]
  set cells 0.0
  set free 0.0
  for {set bx [expr {$cx - $half}]} {$bx < $cx + $half} {incr bx} {
    for {set by [expr {$cy - $half}]} {$by < $cy + $half} {incr by} {
      if {[info exists row_area($bx,$by)]} {
        set free [expr {$free + $row_area($bx,$by)}]
      }
      if {[info exists cell_area($bx,$by)]} {
        set cells [expr {$cells + $cell_area($bx,$by)}]
      }
    }
  }
  return [expr {$free > 0 ? $cells / $free : 1e9}]
}

# Group footprint: the wider of its two rows, with the tie cells
proc spares::footprint {} {
  variable rows_of_group
  variable tie_master
  variable pins_per_tie
  variable site_width
  set db [ord::get_db]
  set widest 0
  foreach row $rows_of_group {
    set width 0
    set pins 0
    foreach name $row {
      set master [$db findMaster $name]
      if {$master eq "NULL"} {
        error "spares: no master $name"
      }
      incr width [$master getWidth]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
          incr pins
        }
      }
    }
    incr width [expr {($pins + $pins_per_tie - 1) / $pins_per_tie * [[$db findMaster $tie_master] getWidth]}]
    set widest [expr {max($widest, $width)}]
  }
  return [expr {($widest + $site_width - 1) / $site_width * $site_width}]
}

# The fenced group whose region holds a footprint, "" outside every fence,
# or NULL where it straddles a fence edge
proc spares::fence_of {x1 y1 x2 y2} {
  variable block
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x1 >= [$box xMin] && $y1 >= [$box yMin] && $x2 <= [$box xMax] && $y2 <= [$box yMax]} {
        return $group
      }
      if {$x1 < [$box xMax] && $x2 > [$box xMin] && $y1 < [$box yMax] && $y2 > [$box yMin]} {
        return NULL
      }
    }
  }
  return ""
}

proc spares::in_span {y x1 x2} {
  variable spans
  if {![info exists spans($y)]} {
    return 0
  }
  foreach span $spans($y) {
    if {$x1 >= [lindex $span 0] && $x2 <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

# A footprint at row index and x: on free rows, whole in or out of a fence,
# and not in a full spot
proc spares::spot_free {x row} {
  variable width
  variable row_height
  variable origin_y
  variable density_limit
  set y [expr {$origin_y + $row * $row_height}]
  set top [expr {$y + 2 * $row_height}]
  if {![in_span $y $x [expr {$x + $width}]] || ![in_span [expr {$y + $row_height}] $x [expr {$x + $width}]]} {
    return 0
  }
  if {[fence_of $x $y [expr {$x + $width}] $top] eq "NULL"} {
    return 0
  }
  return [expr {[density [expr {$x + $width / 2}] [expr {$y + $row_height}]] <= $density_limit}]
}

# Nearest free footprint to a point, by x + y, as {x row}
proc spares::find_spot {x y} {
  variable width
  variable row_height
  variable site_width
  variable origin_x
  variable origin_y
  variable block
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round(2.4 * $dbu)}]
  set x [expr {$x - $width / 2}]
  set y [expr {$y - $row_height}]
  for {set distance 0} {$distance <= 600 * $dbu} {incr distance $step} {
    for {set offset 0} {$offset * $row_height <= $distance} {incr offset} {
      set dx [expr {$distance - $offset * $row_height}]
      foreach row_y [lsort -unique [list [expr {$y + $offset * $row_height}] [expr {$y - $offset * $row_height}]]] {
        set row [expr {int(round(double($row_y - $origin_y) / $row_height))}]
        foreach spot_x [lsort -unique [list [expr {$x - $dx}] [expr {$x + $dx}]]] {
          set spot_x [expr {$origin_x + ($spot_x - $origin_x) / $site_width * $site_width}]
          if {[spot_free $spot_x $row]} {
            return [list $spot_x $row]
          }
        }
      }
    }
  }
  error "spares: no free rows within 600 um of ([expr {$x / $dbu}], [expr {$y / $dbu}])"
}

# Farthest free row site from its nearest group centre, by x + y, as
# {distance x y} in DBU. Sites under a hard blockage take no cell, so no
# change needs a spare there: the west channel rows beside u_ref_2 lie about
# 210 um from the nearest room for a group. Along a row the distance is the
# lower envelope of V shapes of slope one, so its peak lies at a span end or
# where a falling side meets a rising one.
proc spares::worst_reach {centres} {
  variable spans
  variable row_height
  variable site_width
  set centres [lsort -integer -index 0 $centres]
  set count [llength $centres]
  set xs [lmap centre $centres {lindex $centre 0}]
  set worst [list -1 0 0]
  foreach {row_y row_spans} [array get spans] {
    set y [expr {$row_y + $row_height / 2}]
    set left {}
    set best Inf
    foreach centre $centres {
      lassign $centre cx cy
      set best [expr {min($best, abs($y - $cy) - $cx)}]
      lappend left $best
    }
    set right {}
    set best Inf
    foreach centre [lreverse $centres] {
      lassign $centre cx cy
      set best [expr {min($best, abs($y - $cy) + $cx)}]
      lappend right $best
    }
    set right [lreverse $right]
    foreach span $row_spans {
      set x1 [expr {[lindex $span 0] + $site_width / 2}]
      set x2 [expr {[lindex $span 1] - $site_width / 2}]
      for {set k -1} {$k < $count} {incr k} {
        set low [expr {$k < 0 ? $x1 : max($x1, [lindex $xs $k])}]
        set high [expr {$k + 1 < $count ? min($x2, [lindex $xs [expr {$k + 1}]]) : $x2}]
        if {$low > $high} {
          continue
        }
        # distance min(x + a, b - x) on [low, high]
        set a [expr {$k < 0 ? Inf : [lindex $left $k]}]
        set b [expr {$k + 1 < $count ? [lindex $right [expr {$k + 1}]] : Inf}]
        if {$a == Inf} {
          set x $low
        } elseif {$b == Inf} {
          set x $high
        } else {
          set x [expr {min($high, max($low, ($b - $a) / 2.0))}]
        }
        set distance [expr {min($x + $a, $b - $x)}]
        if {$distance > [lindex $worst 0]} {
          set worst [list $distance $x $y]
        }
      }
    }
  }
  return $worst
}

proc spares::add_cell {group name x y fence} {
  variable block
  variable row_orient
  variable made
  set kind [kind $name]
  set master [[ord::get_db] findMaster $name]
  set inst [odb::dbInst_create $block $master spare_${group}_${kind}_[llength [lsearch -all $made $kind]]]
  lappend made $kind
  $inst setOrient $row_orient($y)
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {$fence ne ""} {
    $fence addInst $inst
  }
  return $inst
}

# One group of spares, tied off, at a footprint
proc spares::build_group {group x row} {
  variable block
  variable rows_of_group
  variable tie_master
  variable pins_per_tie
  variable row_height
  variable origin_y
  variable width
  variable made {}
  set y [expr {$origin_y + $row * $row_height}]
  set fence [fence_of $x $y [expr {$x + $width}] [expr {$y + 2 * $row_height}]]
  set members {}
  foreach cells $rows_of_group {
    set cell_x $x
    set pins {}
    foreach name $cells {
      set inst [add_cell $group $name $cell_x $y $fence]
      lappend members $inst
      incr cell_x [[$inst getMaster] getWidth]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend pins $iterm
        }
      }
    }
    while {[llength $pins] > 0} {
      set tie [add_cell $group $tie_master $cell_x $y $fence]
      lappend members $tie
      incr cell_x [[$tie getMaster] getWidth]
      set net [odb::dbNet_create $block [string map {tielo low tiehi high} [$tie getName]]]
      foreach iterm [concat [lrange $pins 0 [expr {$pins_per_tie - 1}]] [$tie getITerms]] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      $net setDoNotTouch 1
      set pins [lrange $pins $pins_per_tie end]
    }
    set y [expr {$y + $row_height}]
  }

  # Repair runs before legalization, so the hold goes on here. Flops stay
  # free of it: a dont_touch flop stops the clock tree builder (ODB-0370).
  foreach inst $members {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  return $members
}

proc spares::centres {} {
  variable block
  set boxes {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
      set box [$inst getBBox]
      dict lappend boxes $group [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set centres {}
  dict for {group points} $boxes {
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    lappend centres [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}] $group]
  }
  return $centres
}

proc insert_spares {} {
  set start [clock milliseconds]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spares::block $block
  spares::read_rows
  spares::read_density
  set spares::width [spares::footprint]
  set core [$block getCoreArea]

  # Grid
  # Rows of groups a pitch apart, every other row shifted by half its
  # column pitch of two pitches, so that the diamonds of one pitch (x + y)
  # around the groups tile the core. The pitch divides the core height, so
  # grid rows lie on both edges; points past the east edge come onto it.
  set steps [expr {int(ceil([$core dy] / ($spares::grid_reach * $dbu)))}]
  set pitch [expr {[$core dy] / $steps}]
  set targets {}
  for {set j 0} {$j <= $steps} {incr j} {
    set y [expr {[$core yMin] + $j * $pitch}]
    for {set x [expr {[$core xMin] + $j % 2 * $pitch}]} {$x < [$core xMax] + $pitch} {incr x [expr {2 * $pitch}]} {
      lappend targets [list [expr {min($x, [$core xMax])}] $y]
    }
  }
  set targets [lsort -unique $targets]
  set targets [lsort -integer -index 0 $targets]
  set targets [lsort -integer -index 1 $targets]

  # Groups on free rows nearest the grid points
  set group 0
  set moved 0
  set spares::inserted {}
  foreach target $targets {
    lassign [spares::find_spot {*}$target] x row
    set centre_x [expr {$x + $spares::width / 2}]
    set centre_y [expr {$spares::origin_y + ($row + 1) * $spares::row_height}]
    if {abs($centre_x - [lindex $target 0]) + abs($centre_y - [lindex $target 1]) > 20 * $dbu} {
      incr moved
    }
    foreach inst [spares::build_group $group $x $row] {
      dict set spares::inserted [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    incr group
  }
  set grid_groups $group

  # Groups where the grid left rows too far from every group. Each goes
  # into the hole beside the farthest site rather than onto it: of the free
  # spots around that site within the reach, the one farthest from the
  # other groups.
  set limit [expr {$spares::insertion_reach * $dbu}]
  while {[lindex [set worst [spares::worst_reach [set centres [spares::centres]]]] 0] > $limit} {
    if {$group >= 2 * $grid_groups} {
      error "spares: rows still farther than $spares::insertion_reach um from every group after $group groups"
    }
    lassign $worst - site_x site_y
    set best {}
    foreach fraction {0 0.4 0.7} {
      foreach {dx dy} {1 0 -1 0 0 1 0 -1 0.5 0.5 0.5 -0.5 -0.5 0.5 -0.5 -0.5} {
        set x [expr {round($site_x + $fraction * $limit * $dx)}]
        set y [expr {round($site_y + $fraction * $limit * $dy)}]
        if {[catch {spares::find_spot $x $y} spot]} {
          continue
        }
        lassign $spot x row
        set x [expr {$x + $spares::width / 2}]
        set y [expr {$spares::origin_y + ($row + 1) * $spares::row_height}]
        if {abs($x - $site_x) + abs($y - $site_y) > 0.95 * $limit} {
          continue
        }
        set room [tcl::mathfunc::min {*}[lmap centre $centres {expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}}]]
        if {$best eq "" || $room > [lindex $best 0]} {
          set best [list $room {*}$spot]
        }
      }
    }
    if {$best eq ""} {
      error "spares: no room for a group within $spares::insertion_reach um of ([expr {$site_x / $dbu}], [expr {$site_y / $dbu}])"
    }
    foreach inst [spares::build_group $group {*}[lrange $best 1 2]] {
      dict set spares::inserted [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    incr group
  }
  puts [format "Spares: %d groups on a %.0f um grid, %d of them moved off blocked or full spots, %d added for reach; %d cells; farthest free row site %.1f um; %.1f s" \
    $grid_groups [expr {$pitch / $dbu}] $moved [expr {$group - $grid_groups}] [dict size $spares::inserted] \
    [expr {[lindex $worst 0] / $dbu}] [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc fix_spares {map_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spares::block $block

  # Every spare as inserted, unmoved by repair
  set spares {}
  set problems {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend spares $inst
    }
  }
  dict for {name inserted} $spares::inserted {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend problems "$name removed"
    } elseif {[[$inst getMaster] getName] ne [lindex $inserted 0]} {
      lappend problems "$name resized to [[$inst getMaster] getName]"
    }
  }
  if {[llength $spares] != [dict size $spares::inserted] || [llength $problems] > 0} {
    error "spares: [llength $spares] of [dict size $spares::inserted] left; [lrange $problems 0 4]"
  }

  # Fixed and held
  set moved {}
  foreach inst $spares {
    $inst setPlacementStatus FIRM
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
    lassign [dict get $spares::inserted [$inst getName]] - x y
    lassign [$inst getLocation] new_x new_y
    lappend moved [expr {abs($new_x - $x) + abs($new_y - $y)}]
  }

  # Map
  set lines {}
  foreach inst $spares {
    regexp {^spare_([0-9]+)_} [$inst getName] -> group
    lassign [$inst getLocation] x y
    lappend lines [list $group [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set handle [open $map_file w]
  puts $handle [join {instance cell group x y} "\t"]
  foreach line [lsort -integer -index 0 [lsort -dictionary -index 1 $lines]] {
    lassign $line group name master x y
    puts $handle [format "%s\t%s\t%d\t%.3f\t%.3f" $name $master $group $x $y]
  }
  close $handle

  # Reach after legalization
  spares::read_rows
  set worst [spares::worst_reach [spares::centres]]
  set reach [expr {[lindex $worst 0] / $dbu}]
  set area 0.0
  set other_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
      continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match spare_* [$inst getName]]} {
      set area [expr {$area + $cell_area}]
    } else {
      set other_area [expr {$other_area + $cell_area}]
    }
  }
  puts [format "Spares: %d groups, %d cells, %.0f um2 (%.2f%% of the other standard cells); legalization moved them up to %.2f um (mean %.2f um); farthest free row site %.1f um from a group centre, at (%.1f, %.1f)" \
    [llength [spares::centres]] [llength $spares] $area [expr {100 * $area / $other_area}] \
    [expr {[tcl::mathfunc::max {*}$moved] / $dbu}] [expr {[tcl::mathop::+ {*}$moved] / double([llength $moved]) / $dbu}] \
    $reach [expr {[lindex $worst 1] / $dbu}] [expr {[lindex $worst 2] / $dbu}]]
  if {$reach > $spares::reach} {
    error "spares: a free row site lies $reach um from every group, more than $spares::reach um"
  }
}
