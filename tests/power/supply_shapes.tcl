# Supply wires and via arrays of a layout, for em_check.py
# openroad -exit -no_init -no_splash -threads 2 tests/power/supply_shapes.tcl
# with SHAPES_DB (default build/flow/6_final.odb) and SHAPES_OUT (default build/power/supply_shapes.tsv)

set db_file build/flow/6_final.odb
if {[info exists ::env(SHAPES_DB)]} {
  set db_file $::env(SHAPES_DB)
}
set out_file build/power/supply_shapes.tsv
if {[info exists ::env(SHAPES_OUT)]} {
  set out_file $::env(SHAPES_OUT)
}
read_db $db_file
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc microns {values} {
  lmap value $values { format %.4f [expr {$value / $::units}] }
}

# a master's box in block coordinates, by the DEF meaning of each
# orientation about the lower left corner of the placed cell
proc placed_box {inst box} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign [$inst getLocation] left bottom
  set xs {}
  set ys {}
  foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    switch [$inst getOrient] {
      R0 { set point [list $x $y] }
      R90 { set point [list [expr {$height - $y}] $x] }
      R180 { set point [list [expr {$width - $x}] [expr {$height - $y}]] }
      R270 { set point [list $y [expr {$width - $x}]] }
      MY { set point [list [expr {$width - $x}] $y] }
      MX { set point [list $x [expr {$height - $y}]] }
      MXR90 { set point [list $y $x] }
      MYR90 { set point [list [expr {$height - $y}] [expr {$width - $x}]] }
    }
    lappend xs [expr {$left + [lindex $point 0]}]
    lappend ys [expr {$bottom + [lindex $point 1]}]
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

set out [open $out_file.part w]
puts $out "# supply shapes of $db_file, written by tests/power/supply_shapes.tcl"
set wires 0
set vias 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $out [join [list wire $name [[$box getTechLayer] getName] {*}[microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]] \t]
        incr wires
        continue
      }

      # the via's metal pads as wires, and one line for each cut layer
      # over the bounding box of its cuts
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      array unset cuts
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] ne "CUT"} {
          set corners [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
          puts $out [join [list wire $name [$layer getName] {*}[microns $corners]] \t]
          continue
        }
        set cut [$layer getName]
        set corners [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
        if {![info exists cuts($cut)]} {
          set cuts($cut) [list 0 {*}$corners]
        }
        lassign $cuts($cut) count x0 y0 x1 y1
        lassign $corners a0 b0 a1 b1
        set cuts($cut) [list [incr count] [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
      }
      foreach cut [lsort [array names cuts]] {
        lassign $cuts($cut) count x0 y0 x1 y1
        puts $out [join [list via $name $cut {*}[microns [list $x0 $y0 $x1 $y1]] $count] \t]
        incr vias
      }
    }
  }
}
# supply pins of macros, pads and bond pads, and the block pins on them,
# which the solver takes as part of the grid
set pins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getType] ne "ROUTING"} {
          continue
        }
        puts $out [join [list pin [$net getName] [[$box getTechLayer] getName] {*}[microns [placed_box $inst $box]]] \t]
        incr pins
      }
    }
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        puts $out [join [list pin [$net getName] [[$box getTechLayer] getName] {*}[microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]] \t]
        incr pins
      }
    }
  }
}

close $out
if {$wires == 0 || $vias == 0} {
  error "$db_file: $wires supply wires and $vias via arrays found"
}
file rename -force $out_file.part $out_file
puts "supply shapes: $wires wires, $vias via arrays, $pins macro, pad and block pin shapes in $out_file"
