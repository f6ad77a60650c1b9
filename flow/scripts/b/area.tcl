# Placed cells and area by kind

proc cell_kind {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match spare_* $name]} {
    return spares
  }
  if {[regexp {^sg13g2_(fill|decap)_} $master]} {
    return fill
  }
  if {[string match sg13g2_antenna* $master]} {
    return antenna
  }
  if {[string match sg13g2_tie* $master]} {
    return ties
  }
  if {[regexp {^(clkbuf_|clkload|clksplit_|lead_|skew_)} [file tail $name]]} {
    return tree
  }
  if {[regexp {^hold[0-9]} [file tail $name]]} {
    return hold
  }
  if {[[$inst getMaster] isSequential]} {
    return flops
  }
  if {[regexp {^sg13g2_(buf|inv|dlygate)} $master] && ![regexp {^_[0-9]+_$} [file tail $name]]} {
    return repair
  }
  return logic
}

proc report_area_by_kind {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set kinds {logic flops ties tree repair hold spares antenna fill}
  foreach kind $kinds {
    set count($kind) 0
    set area($kind) 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
      continue
    }
    set kind [cell_kind $inst]
    incr count($kind)
    set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set handle [open $file w]
  puts $handle [format "%-8s %8s %12s" kind cells area_um2]
  set total_cells 0
  set total_area 0.0
  foreach kind $kinds {
    puts $handle [format "%-8s %8d %12.0f" $kind $count($kind) $area($kind)]
    if {$kind ni {spares fill}} {
      incr total_cells $count($kind)
      set total_area [expr {$total_area + $area($kind)}]
    }
  }
  puts $handle [format "%-8s %8d %12.0f  (without spares, fill and decap)" total $total_cells $total_area]
  close $handle
  puts [format "Standard cells without spares, fill and decap: %d, %.0f um2" $total_cells $total_area]
}
