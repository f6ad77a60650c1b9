# Antenna diodes at the pins of the memories and pads

# Each input of a memory or pad, and each gate that one of their outputs
# drives, gets a diode of its own beside it, whatever the route. The
# router's antenna check misses both cases: a memory input leads to gates
# whose metal inside the macro takes up to 41% of the limit, and a gate on a
# block's output is joined to that driver only through the block's pin and
# the wiring above it. Diodes that repair_antennas adds are counted too.
#
# A target is served by a diode on its net within the limit of its kind,
# from pin to pin (Manhattan). The limits come from the first placement
# with these diodes: legalization pushed memory and gate diodes up to 40 um
# in the crowded channels, and pads beside the northeast keep-out square
# find their nearest row 250 to 295 um away.
set pin_diode_master sg13g2_antennanp
set pin_diode_limits {memory 45.0 pad 300.0 gate 45.0}

proc pin_diode_is_diode {inst} {
  return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

proc pin_diode_is_hard {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isPad]}]
}

proc pin_diode_signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    return ""
  }
  # the board side of the pads, on the chip's ports, has the pads' own protection
  if {[llength [$net getBTerms]] > 0} {
    return ""
  }
  return $net
}

# list of {net iterm kind}
proc pin_diode_targets {} {
  set block [ord::get_db_block]
  set targets {}
  set seen {}
  foreach inst [$block getInsts] {
    if {![pin_diode_is_hard $inst]} { continue }
    set kind [expr {[[$inst getMaster] isBlock] ? "memory" : "pad"}]
    foreach iterm [$inst getITerms] {
      set net [pin_diode_signal_net $iterm]
      if {$net eq ""} { continue }
      set direction [[$iterm getMTerm] getIoType]
      if {$direction eq "INPUT"} {
        lappend targets [list $net $iterm $kind]
      } elseif {$direction eq "OUTPUT"} {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {![$load isInputSignal] || [pin_diode_is_hard $load_inst] || [pin_diode_is_diode $load_inst]} { continue }
          set key "[$load_inst getName]/[[$load getMTerm] getName]"
          if {[dict exists $seen $key]} { continue }
          dict set seen $key 1
          lappend targets [list $net $load gate]
        }
      }
    }
  }
  return $targets
}

proc pin_diode_point {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# diode pin points of each net, gathered once a session and kept up to date
# by add_pin_diodes
proc pin_diode_points {net} {
  set name [$net getName]
  if {![dict exists $::pin_diode_cache $name]} {
    set points {}
    foreach other [$net getITerms] {
      if {[pin_diode_is_diode [$other getInst]]} {
        lappend points [pin_diode_point $other]
      }
    }
    dict set ::pin_diode_cache $name $points
  }
  return [dict get $::pin_diode_cache $name]
}
set pin_diode_cache {}

# distance in um from a target pin to the nearest diode on its net, or -1
proc pin_diode_distance {net iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [pin_diode_point $iterm] x y
  set best -1
  foreach point [pin_diode_points $net] {
    lassign $point dx dy
    set distance [expr {double(abs($dx - $x) + abs($dy - $y)) / $dbu}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# the fenced group whose region holds a point, or NULL: a diode for a spot
# inside a fence joins its group, since detailed placement keeps every other
# cell out
proc pin_diode_fence {x y} {
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} { continue }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $group
      }
    }
  }
  return NULL
}

# A first spot for a new diode, which detailed placement then legalizes:
# just outside a memory's halo on the side of its pin, at the core's edge
# nearest a pad pin, or on a gate's own spot.
proc pin_diode_spot {iterm kind} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [pin_diode_point $iterm] x y
  set core [$block getCoreArea]
  if {$kind eq "memory"} {
    set box [[$iterm getInst] getBBox]
    set gap [expr {round(6.0 * $dbu)}]
    set row [expr {round(3.78 * $dbu)}]
    set to_bottom [expr {$y - [$box yMin]}]
    set to_top [expr {[$box yMax] - $y}]
    set to_left [expr {$x - [$box xMin]}]
    set to_right [expr {[$box xMax] - $x}]
    set nearest [tcl::mathfunc::min $to_bottom $to_top $to_left $to_right]
    if {$nearest == $to_bottom} {
      set y [expr {[$box yMin] - $gap - $row}]
    } elseif {$nearest == $to_top} {
      set y [expr {[$box yMax] + $gap}]
    } elseif {$nearest == $to_left} {
      set x [expr {[$box xMin] - round(11.0 * $dbu) - round(1.44 * $dbu)}]
    } else {
      set x [expr {[$box xMax] + round(11.0 * $dbu)}]
    }
  }
  set width [expr {round(1.44 * $dbu)}]
  set height [expr {round(3.78 * $dbu)}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
  return [list $x $y]
}

# a spot within reach of a fenced region, moved into it, with the region's
# group; or the spot as it was and NULL
proc pin_diode_into_fence {x y reach} {
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} { continue }
    foreach box [$region getBoundaries] {
      set inside_x [expr {max([$box xMin], min($x, [$box xMax] - round(1.44 * [[ord::get_db_block] getDbUnitsPerMicron])))}]
      set inside_y [expr {max([$box yMin], min($y, [$box yMax] - round(3.78 * [[ord::get_db_block] getDbUnitsPerMicron])))}]
      if {abs($inside_x - $x) + abs($inside_y - $y) <= $reach} {
        return [list $inside_x $inside_y $group]
      }
    }
  }
  return [list $x $y NULL]
}

# Adds a diode at each target that has none within its limit; returns the
# count by kind. Detailed placement must follow. A later round tries a
# fenced region next to the target, since a row squeezed between a fence and
# a blockage can leave no room outside.
proc add_pin_diodes {{round 1}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::pin_diode_master]
  if {$master eq "NULL"} {
    error "no $::pin_diode_master in the libraries"
  }
  set next 0
  foreach inst [$block getInsts] {
    if {[regexp {^pin_diode_([0-9]+)$} [$inst getName] - index] && $index >= $next} {
      set next [expr {$index + 1}]
    }
  }
  set ::pin_diode_cache {}
  set added {memory 0 pad 0 gate 0}
  foreach target [pin_diode_targets] {
    lassign $target net iterm kind
    set distance [pin_diode_distance $net $iterm]
    if {$distance >= 0 && $distance <= [dict get $::pin_diode_limits $kind]} { continue }
    set inst [odb::dbInst_create $block $master pin_diode_$next]
    incr next
    [$inst findITerm A] connect $net
    set spot [pin_diode_spot $iterm $kind]
    $inst setLocation {*}$spot
    $inst setPlacementStatus PLACED
    set group [[$iterm getInst] getGroup]
    if {$kind ne "gate" || $group eq "NULL"} {
      set group [pin_diode_fence {*}$spot]
    }
    if {$round > 1 && $group eq "NULL"} {
      set reach [expr {round([dict get $::pin_diode_limits $kind] / 2.0 * [$block getDbUnitsPerMicron])}]
      lassign [pin_diode_into_fence {*}$spot $reach] spot_x spot_y group
      set spot [list $spot_x $spot_y]
      $inst setLocation {*}$spot
    }
    if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
      $group addInst $inst
    }
    set name [$net getName]
    dict set ::pin_diode_cache $name [concat [pin_diode_points $net] [list $spot]]
    dict incr added $kind
  }
  global_connect
  return $added
}

# Legalization can push a diode past its limit in a crowded channel, so a
# target left without one gets another, for three rounds at most
proc place_pin_diodes {} {
  set total {memory 0 pad 0 gate 0}
  for {set round 1} {$round <= 3} {incr round} {
    set added [add_pin_diodes $round]
    puts "pin diodes, round $round: $added"
    if {[tcl::mathop::+ {*}[dict values $added]] == 0} {
      break
    }
    foreach kind {memory pad gate} {
      dict incr total $kind [dict get $added $kind]
    }
    detailed_placement
  }
  return $total
}

# Every target served, or an error. Writes one line a target that is not,
# and a summary by kind, to the report.
proc check_pin_diodes {report} {
  set ::pin_diode_cache {}
  set handle [open $report w]
  set counts {memory 0 pad 0 gate 0}
  set worst {memory 0.0 pad 0.0 gate 0.0}
  set missing 0
  foreach target [pin_diode_targets] {
    lassign $target net iterm kind
    dict incr counts $kind
    set distance [pin_diode_distance $net $iterm]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$distance < 0 || $distance > [dict get $::pin_diode_limits $kind]} {
      puts $handle [format "MISSING %s %s on %s: nearest diode %s" $kind $name [$net getName] \
        [expr {$distance < 0 ? "none" : [format "%.1f um" $distance]}]]
      incr missing
    } elseif {$distance > [dict get $worst $kind]} {
      dict set worst $kind $distance
    }
  }
  foreach kind {memory pad gate} {
    puts $handle [format "%-6s targets %5d  farthest served diode %5.1f um  limit %5.1f um" $kind \
      [dict get $counts $kind] [dict get $worst $kind] [dict get $::pin_diode_limits $kind]]
  }
  puts $handle "targets without a diode within their limit: $missing"
  close $handle
  set total [tcl::mathop::+ {*}[dict values $counts]]
  if {$total == 0} {
    error "pin diodes: no memory or pad pin found"
  }
  if {$missing > 0} {
    error "pin diodes: $missing of $total targets without a diode within their limit (see $report)"
  }
  return $total
}
