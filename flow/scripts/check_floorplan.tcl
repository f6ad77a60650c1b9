# Floorplan, scan and routing rules on a database (CHECK_DB) or DEF (CHECK_DEF)

set failures 0
proc rule {name ok detail} {
  puts [format "%-4s %-16s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

if {[info exists ::env(CHECK_DEF)]} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} else {
  read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The placement stage has no wires yet, so the routing rules are skipped
# there, and only there, by CHECK_STAGE=place
set placement_stage [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "place"}]
if {$placement_stage} {
  puts "placement stage (CHECK_STAGE=place): routing rules are skipped"
}

# Utilization: standard cells without fill, decap and taps, plus macros, over the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}
            && ![regexp {^sg13g2_(fill|decap)_|tap} $name]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# One point of utilization is 51,400 um2 on the 2,268 um core. The final
# database is held to 52% within one point, which allows for the core's
# rounding to a 30.24 um step (up to 0.7 points) and the 0.24 points that
# the cell area has varied between routes, and still fails a core one step
# off (1.4 points).
set lowest 51.0
set highest 53.0

# Cells grow by about 0.12 mm2 (2.3 points) from placement to the final
# database with the tree, hold repair and ECO, so a placed database only
# has to reach 48%
if {$placement_stage} {
  set lowest 48.0
}
rule utilization [expr {$utilization >= $lowest && $utilization <= $highest}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; 52%% planned, %.0f to %.0f%% accepted)" \
    $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}] \
    $lowest $highest]

# Northeast square, one eighth of the core width a side: no cell
set side [expr {[$core dx] / 8}]
set square_x [expr {[$core xMax] - $side}]
set square_y [expr {[$core yMax] - $side}]
proc in_square {x1 y1 x2 y2} {
  expr {$x2 > $::square_x && $y2 > $::square_y && $x1 < [$::core xMax] && $y1 < [$::core yMax]}
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] || [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [in_square [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      lappend intruders [$inst getName]
    }
  }
}
rule square_cells [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells in the [format %.0f [expr {double($side) / $dbu}]] um square [lrange $intruders 0 2]"

# Pads: edge and order as pads.tcl gives them, counts and supplies as planned
set handle [open flow/scripts/pads.tcl]
set text [read $handle]
close $handle
regexp {set pad_order \{(.*?)\n\}} $text -> order_text
array set planned $order_text
set die [$block getDieArea]
proc edge_of {inst} {
  set box [$inst getBBox]
  set die [$::block getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list [list IO_WEST [expr {$x - [$die xMin]}]] [list IO_EAST [expr {[$die xMax] - $x}]] \
    [list IO_SOUTH [expr {$y - [$die yMin]}]] [list IO_NORTH [expr {[$die yMax] - $y}]]]
  return [lindex [lsort -integer -index 1 $distances] 0 0]
}
set pads_seen 0
foreach edge {IO_WEST IO_SOUTH IO_NORTH IO_EAST} {
  set placed {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master] && [edge_of $inst] eq $edge} {
      set box [$inst getBBox]
      set along [expr {$edge in {IO_WEST IO_EAST} ? [$box yMin] : [$box xMin]}]
      lappend placed [list [string range [$inst getName] 6 end] $along $master $box]
    }
  }
  set placed [lsort -integer -index 1 $placed]
  set names [lmap pad $placed {lindex $pad 0}]
  incr pads_seen [llength $names]
  set actual($edge) $names
  set same [expr {$names eq [join $planned($edge)]}]
  rule pads_$edge $same "[llength $names] pads, [expr {$same ? "in the planned order" : "order differs: $names"}]"
  rule count_$edge [expr {[llength $names] >= 20 && [llength $names] <= 21}] "[llength $names] pads, 20 or 21 an edge"

  # no two supply pads abut: the kit wants an I/O filler between them
  set abutting {}
  for {set i 1} {$i < [llength $placed]} {incr i} {
    lassign [lindex $placed [expr {$i - 1}]] name_a - master_a box_a
    lassign [lindex $placed $i] name_b - master_b box_b
    set gap [expr {$edge in {IO_WEST IO_EAST} ? [$box_b yMin] - [$box_a yMax] : [$box_b xMin] - [$box_a xMax]}]
    if {[regexp {Vdd|Vss} $master_a] && [regexp {Vdd|Vss} $master_b] && $gap <= 0} {
      lappend abutting "$name_a/$name_b"
    }
  }
  rule supply_gap_$edge [expr {[llength $abutting] == 0}] "abutting supply pads: [llength $abutting] $abutting"
}
rule pad_total [expr {$pads_seen == 83}] "$pads_seen pads"

# Core supply pads: six of the kit's cell a rail, each named as planned, on
# its rail's net, and at least one on every edge
foreach {rail master pin} {VDD sg13g2_IOPadVdd vdd VSS sg13g2_IOPadVss vss} {
  set prefix [string tolower $rail]_
  set supply_pads {}
  set problems {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set name [string range [$inst getName] 6 end]
    lappend supply_pads $name
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $rail} {
      lappend problems "$name not on $rail"
    }
    if {![string match $prefix* $name]} {
      lappend problems "$name misnamed"
    }
  }
  set planned_pads [lsearch -all -inline [join [lmap {edge names} $order_text {set names}]] $prefix*]
  set missing [lmap name $planned_pads {expr {$name in $supply_pads ? [continue] : $name}}]
  set edges_fed 0
  foreach edge {IO_WEST IO_SOUTH IO_NORTH IO_EAST} {
    incr edges_fed [expr {[llength [lsearch -all -glob $actual($edge) $prefix*]] > 0}]
  }
  rule core_pads_[string tolower $rail] \
    [expr {[llength $supply_pads] == 6 && $edges_fed == 4 && [llength $missing] == 0 && [llength $problems] == 0}] \
    [join [concat [list "[llength $supply_pads] $master on $edges_fed edges, six planned"] \
      [lmap name $missing {string cat "$name missing"}] $problems] {; }]
}

# ADC buses at the southwest: main bits at the south end of the west edge,
# below adc_clk, aux bits at the west end of the south edge
set west [lsearch -all -inline -not -regexp $actual(IO_WEST) {^(io)?v(dd|ss)_}]
set south [lsearch -all -inline -not -regexp $actual(IO_SOUTH) {^(io)?v(dd|ss)_}]
set main_bits {}
set aux_bits {}
for {set bit 0} {$bit < 14} {incr bit} {
  lappend main_bits adc_main_$bit
  lappend aux_bits adc_aux_$bit
}
rule adc_main [expr {[lrange $west 0 14] eq [concat $main_bits adc_clk]}] "west edge from the south: [lrange $west 0 14]"
rule adc_aux [expr {[lrange $south 0 13] eq $aux_bits}] "south edge from the west: [lrange $south 0 13]"

# Macros: placed, R0 or MX only, inside the core, not overlapping
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX} || ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
  }
}
rule macros [expr {[llength $macros] == 12 && [llength $bad] == 0}] "[llength $macros] macros; off the rules: $bad"
set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[[lindex $macros $i] getName]/[[lindex $macros $j] getName]"
    }
  }
}
rule macro_overlap [expr {[llength $overlaps] == 0}] "[llength $overlaps] overlapping pairs $overlaps"

# Macros where the committed table (MACRO_TABLE) has them: instance, x and
# y in um, DEF orientation, under the line of the command that wrote it
if {[info exists ::env(MACRO_TABLE)]} {
  set problems {}
  set table {}
  if {[catch {open $::env(MACRO_TABLE)} handle]} {
    lappend problems "cannot read $::env(MACRO_TABLE)"
  } else {
    set lines [lsearch -all -inline -not [split [string trimright [read $handle] "\n"] "\n"] "#*"]
    close $handle
    if {[lindex $lines 0] ne "instance\tx\ty\torient"} {
      lappend problems "header is '[lindex $lines 0]'"
    }
    foreach line [lrange $lines 1 end] {
      set fields [split $line "\t"]
      if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 1]] || ![string is double -strict [lindex $fields 2]]
          || [lindex $fields 3] ni {N S E W FN FS FE FW}} {
        lappend problems "unparsed line '$line'"
      } else {
        dict set table [lindex $fields 0] [lrange $fields 1 end]
      }
    }
  }
  set def_orient {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
  foreach inst $macros {
    set name [$inst getName]
    if {![dict exists $table $name]} {
      lappend problems "$name not in the table"
      continue
    }
    lassign [dict get $table $name] x y orient
    lassign [$inst getLocation] inst_x inst_y
    if {$inst_x != round($x * $dbu) || $inst_y != round($y * $dbu) || [$inst getOrient] ne [dict get $def_orient $orient]} {
      lappend problems [format "%s at (%.3f, %.3f) %s, table (%s, %s) %s" $name [expr {$inst_x / double($dbu)}] \
        [expr {$inst_y / double($dbu)}] [$inst getOrient] $x $y $orient]
    }
  }
  dict for {name -} $table {
    if {$name ni [lmap inst $macros {$inst getName}]} {
      lappend problems "$name not a macro of the database"
    }
  }
  rule macro_table [expr {[llength $problems] == 0 && [dict size $table] > 0}] \
    "[dict size $table] macros in $::env(MACRO_TABLE), [llength $problems] differ [lrange $problems 0 2]"
}

# Spare map (SPARE_MAP), from release 1.2 on: instance, cell, group, x, y
# in um, tab-separated under a header line. A map that cannot be read
# leaves every spare counted as a scan flop, so the chains fail as well.
set spare_map {}
set map_problems {}
if {[info exists ::env(SPARE_MAP)]} {
  if {[catch {open $::env(SPARE_MAP)} handle]} {
    lappend map_problems "cannot read $::env(SPARE_MAP)"
  } else {
    set lines [split [string trimright [read $handle] "\n"] "\n"]
    close $handle
    if {[lindex $lines 0] ne "instance\tcell\tgroup\tx\ty"} {
      lappend map_problems "header is '[lindex $lines 0]'"
    }
    set number 1
    foreach line [lrange $lines 1 end] {
      incr number
      set fields [split $line "\t"]
      if {[llength $fields] != 5 || ![string is integer -strict [lindex $fields 2]]
          || ![string is double -strict [lindex $fields 3]] || ![string is double -strict [lindex $fields 4]]} {
        lappend map_problems "line $number unparsed: '$line'"
      } elseif {[dict exists $spare_map [lindex $fields 0]]} {
        lappend map_problems "line $number repeats [lindex $fields 0]"
      } else {
        dict set spare_map [lindex $fields 0] [lrange $fields 1 end]
      }
    }
    if {[dict size $spare_map] == 0} {
      lappend map_problems "no spares in $::env(SPARE_MAP)"
    }
  }
}

# Scan chains: four, from scan_in[i] to scan_out[i], balanced, covering
# every scan flop but the mapped spares
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![dict exists $spare_map [$inst getName]]} {
    incr scan_flops
  }
}
# loads of a net, seen through the buffers and hold delay cells that repair adds
proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set found [concat $found [loads_of [[$inst findITerm X] getNet]]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# Inversions between a clock pin and its source, through tree buffers,
# inverters, clock muxes (the mission input) and clock gates. The kit's
# flops all take the rising edge, so a flop sees the falling edge only
# through an odd count.
proc clock_inversions {iterm} {
  set inversions 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_mux2_* $master]} {
      set net [[$inst findITerm A0] getNet]
    } elseif {[string match sg13g2_slgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $inversions
}

set lengths {}
set chained {}
set chain_problems {}
set falling_flops 0
set edge_problems {}
for {set chain 0} {$chain < 4} {incr chain} {
  set pad [$block findInst u_pad_scan_in_$chain]
  set net [expr {$pad eq "NULL" ? "NULL" : [[$pad findITerm p2c] getNet]}]
  set length 0
  set ended 0
  set rising_seen ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next "NULL"
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[$inst getName] eq "u_pad_scan_out_$chain"} {
        set ended 1
      }
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next [[$inst findITerm Q] getNet]
        set flop $inst
      }
    }
    if {$ended || $next eq "NULL"} {
      break
    }
    lappend chained [$flop getName]
    if {[clock_inversions [$flop findITerm CLK]] % 2} {
      incr falling_flops
      if {$rising_seen ne ""} {
        lappend edge_problems "chain $chain: [$flop getName] (position $length) behind rising-edge $rising_seen"
      }
    } elseif {$rising_seen eq ""} {
      set rising_seen [$flop getName]
    }
    incr length
    set net $next
  }
  lappend lengths $length
  if {!$ended} {
    lappend chain_problems "chain $chain does not reach scan_out\[$chain\]"
  }
}
set total [tcl::mathop::+ {*}$lengths]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
rule scan_chains [expr {[llength $chain_problems] == 0 && $total == $scan_flops && $spread <= 1}] \
  "lengths $lengths of $scan_flops scan flops $chain_problems"

# R2-4 of the design review: falling-edge flops lead their chain, because a
# rising-edge flop directly ahead of one loses its value at the first shift edge
rule scan_edges [expr {[llength $edge_problems] == 0}] \
  "$falling_flops falling-edge scan flops, [llength $edge_problems] behind a rising-edge one [join [lrange $edge_problems 0 2] {; }]"

# Rows as {y x1 x2}, less their stretches under hard placement blockages
# unless all is set: the sites that can take a cell
proc row_spans {{all 0}} {
  set block [ord::get_db_block]
  set blockages {}
  foreach blockage [$block getBlockages] {
    if {!$all && ![$blockage isSoft] && [$blockage getInstance] eq "NULL" && [$blockage getMaxDensity] == 0} {
      lappend blockages [$blockage getBBox]
    }
  }
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set free [list [list [$box xMin] [$box xMax]]]
    foreach blocked $blockages {
      if {[$blocked yMax] <= [$box yMin] || [$blocked yMin] >= [$box yMax]} {
        continue
      }
      set cut {}
      foreach span $free {
        lassign $span x1 x2
        if {[$blocked xMax] <= $x1 || [$blocked xMin] >= $x2} {
          lappend cut $span
          continue
        }
        if {[$blocked xMin] > $x1} {
          lappend cut [list $x1 [$blocked xMin]]
        }
        if {[$blocked xMax] < $x2} {
          lappend cut [list [$blocked xMax] $x2]
        }
      }
      set free $cut
    }
    foreach span $free {
      lappend spans [list [expr {([$box yMin] + [$box yMax]) / 2}] {*}$span]
    }
  }
  return $spans
}

# Site centre farthest from every point by x + y, as {distance x y}. Along a
# span the distance is the lower envelope of V shapes of slope one, so it
# peaks at a span end or where a falling side meets a rising one.
proc farthest_site {spans points half_site} {
  set points [lsort -integer -index 0 $points]
  set count [llength $points]
  set worst [list -1 0 0]
  foreach span $spans {
    lassign $span y x1 x2
    set x1 [expr {$x1 + $half_site}]
    set x2 [expr {$x2 - $half_site}]
    set left {}
    set best Inf
    foreach point $points {
      set best [expr {min($best, abs($y - [lindex $point 1]) - [lindex $point 0])}]
      lappend left $best
    }
    set right {}
    set best Inf
    foreach point [lreverse $points] {
      set best [expr {min($best, abs($y - [lindex $point 1]) + [lindex $point 0])}]
      lappend right $best
    }
    set right [lreverse $right]
    for {set k -1} {$k < $count} {incr k} {
      set low [expr {$k < 0 ? $x1 : max($x1, [lindex $points $k 0])}]
      set high [expr {$k + 1 < $count ? min($x2, [lindex $points [expr {$k + 1}] 0]) : $x2}]
      if {$low > $high} {
        continue
      }
      set a [expr {$k < 0 ? Inf : [lindex $left $k]}]
      set b [expr {$k + 1 < $count ? [lindex $right [expr {$k + 1}]] : Inf}]
      set x [expr {$a == Inf ? $low : $b == Inf ? $high : min($high, max($low, ($b - $a) / 2.0))}]
      set distance [expr {min($x + $a, $b - $x)}]
      if {$distance > [lindex $worst 0]} {
        set worst [list $distance $x $y]
      }
    }
  }
  return $worst
}

# A rule line names three items at most; the full list follows it
proc listed_rule {name problems summary} {
  rule $name [expr {[llength $problems] == 0}] "$summary [lrange $problems 0 2]"
  if {[llength $problems] > 3} {
    puts "list $name [join $problems {; }]"
  }
}

# Spares (SPARE_MAP)
if {[info exists ::env(SPARE_MAP)]} {
  # map against the database
  set groups {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![dict exists $spare_map [$inst getName]]} {
      lappend map_problems "[$inst getName] not in the map"
    }
  }
  dict for {name fields} $spare_map {
    lassign $fields cell group x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend map_problems "$name not in the database"
      continue
    }
    if {![string match spare_* $name]} {
      lappend map_problems "$name lacks the spare_ prefix"
    }
    if {[[$inst getMaster] getName] ne $cell} {
      lappend map_problems "$name is [[$inst getMaster] getName], mapped as $cell"
    }
    lassign [$inst getLocation] inst_x inst_y
    if {$inst_x != round($x * $dbu) || $inst_y != round($y * $dbu)} {
      lappend map_problems [format "%s at (%.3f, %.3f), mapped at (%.3f, %.3f)" $name \
        [expr {$inst_x / double($dbu)}] [expr {$inst_y / double($dbu)}] $x $y]
    }
    dict lappend groups $group $inst
  }
  listed_rule spare_map $map_problems "[dict size $spare_map] mapped spares in [dict size $groups] groups;"

  # the mix of each group
  set mix {nand2 2 nor2 2 inv 2 mux2 1 xor2 1 buf 1 sdfrbpq 1}
  set problems {}
  dict for {group members} $groups {
    set counts {}
    foreach inst $members {
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(nand2|nor2|inv|mux2|xor2|buf|sdfrbpq)_[12]$} $master -> kind]} {
        dict incr counts $kind
      } elseif {![regexp {^sg13g2_tie(lo|hi)$} $master]} {
        lappend problems "group $group: [$inst getName] is $master"
      }
    }
    dict for {kind needed} $mix {
      set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      if {$found < $needed} {
        lappend problems "group $group: $found $kind of $needed"
      }
    }
  }
  listed_rule spare_groups $problems "each group at least [join [lmap {kind needed} $mix {string cat $needed " " $kind}] {, }], drive 1 or 2;"

  # Every input on a tie cell of its own group, at most eight pins a tie
  # cell; outputs open; no spare on a chain; fixed, and held but for the
  # flops, which the tree builder refuses to meet held
  set tie_problems {}
  set output_problems {}
  set hold_problems {}
  set flop_pins 0
  dict for {group members} $groups {
    foreach inst $members {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
        lappend hold_problems "$name [$inst getPlacementStatus]"
      }
      if {[[$inst getMaster] isSequential] == [$inst isDoNotTouch]} {
        lappend hold_problems "$name [expr {[$inst isDoNotTouch] ? "held" : "not held"}]"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[string match sg13g2_tie* $master] && [$iterm isOutputSignal]} {
          # antenna diodes that routing adds are no loads
          set loads {}
          foreach load [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
            if {[$load isInputSignal] && ![string match sg13g2_antenna* [[[$load getInst] getMaster] getName]]} {
              lappend loads $load
            }
          }
          if {[llength $loads] > 8} {
            lappend tie_problems "$name drives [llength $loads] pins"
          }
          foreach load $loads {
            set load_name [[$load getInst] getName]
            if {![dict exists $spare_map $load_name] || [lindex [dict get $spare_map $load_name] 1] ne $group} {
              lappend tie_problems "$name drives $load_name/[[$load getMTerm] getName] outside group $group"
            }
          }
          if {$net ne "NULL" && ![$net isDoNotTouch]} {
            lappend hold_problems "net [$net getName] not held"
          }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
          lappend output_problems "$name/$pin on [$net getName]"
        } elseif {[$iterm isInputSignal]} {
          set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
          set source [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
          if {![regexp {^sg13g2_tie} [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]]
              || ![dict exists $spare_map $source] || [lindex [dict get $spare_map $source] 1] ne $group} {
            lappend tie_problems "$name/$pin not on a tie cell of group $group"
          } elseif {$pin in {CLK D SCD SCE}} {
            incr flop_pins
          }
        }
      }
    }
  }
  listed_rule spare_ties $tie_problems "$flop_pins flop CLK, D, SCD and SCE pins and every other spare input on the group's tie cells;"
  listed_rule spare_outputs $output_problems "spare outputs open;"
  listed_rule spare_hold $hold_problems "spares FIRM or fixed, held (dont_touch) with their tie nets but for the flops;"
  set problems [lmap name $chained {expr {[dict exists $spare_map $name] ? "$name on a chain" : [continue]}}]
  listed_rule spare_chains $problems "spares on the scan chains: [llength $problems];"

  # Reach: every free row site within 200 um (x + y) of a group's centroid,
  # the mean of its cells' centres. Sites under a hard blockage take no
  # cell and so need no spare; the farthest of all sites is shown beside.
  set centres {}
  set spare_area 0.0
  dict for {group members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      set box [$inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set spare_area [expr {$spare_area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    }
    lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  lassign [farthest_site [row_spans] $centres [expr {$site_width / 2}]] reach reach_x reach_y
  set reach [expr {$reach / $dbu}]
  lassign [farthest_site [row_spans 1] $centres [expr {$site_width / 2}]] blocked blocked_x blocked_y
  rule spare_reach [expr {[llength $centres] > 0 && $reach <= 200.0}] \
    [format "farthest free row site %.1f um (x + y) from a group centroid, at (%.1f, %.1f); 200 um allowed; blocked sites included %.1f um, at (%.1f, %.1f)" \
      $reach [expr {$reach_x / $dbu}] [expr {$reach_y / $dbu}] \
      [expr {$blocked / $dbu}] [expr {$blocked_x / $dbu}] [expr {$blocked_y / $dbu}]]
  rule spare_area [expr {[dict size $spare_map] > 0}] \
    [format "%d groups, %d cells, %.0f um2, %.2f%% of the other standard cells" [dict size $groups] [dict size $spare_map] \
      [expr {$spare_area / $dbu / $dbu}] [expr {100 * $spare_area / ($cell_area - $spare_area)}]]
}

# Routing layers: signals end at Metal5
set top_level [[$tech findLayer Metal5] getRoutingLevel]
rule routing_layer [expr {[$block getMaxRoutingLayer] == $top_level}] \
  "top signal layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName], Metal5 planned"

# Routed wires
# Every wire piece of every signal net: layer, width and box. The decoder
# cannot hand a patch rectangle (RECT) to Tcl, so a patch is taken as the
# point it hangs on, on the current layer, and is not held to a width.
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT RULE END_DECODE} {
  set opcode($name) [set odb::dbWireDecoder_$name]
}
proc wire_pieces {net} {
  set pieces {}
  set decoder [odb::dbWireDecoder]
  set layer NULL
  set taper NULL
  set last {}
  if {[$net getWire] ne "NULL"} {
    $decoder begin [$net getWire]
  }
  while {[$net getWire] ne "NULL" && [set op [$decoder next]] != $::opcode(END_DECODE)} {
    if {$op in [list $::opcode(PATH) $::opcode(JUNCTION) $::opcode(SHORT) $::opcode(VWIRE)]} {
      set layer [$decoder getLayer]
      set taper NULL
      set last {}
    } elseif {$op == $::opcode(RULE)} {
      set taper [[$decoder getRule] getNonDefaultRule]
    } elseif {$op == $::opcode(POINT) || $op == $::opcode(POINT_EXT)} {
      set point [lrange [expr {$op == $::opcode(POINT) ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$last ne ""} {
        set width [$layer getWidth]
        if {$taper ne "NULL" && [$taper getLayerRule $layer] ne "NULL"} {
          set width [[$taper getLayerRule $layer] getWidth]
        }
        set half [expr {$width / 2}]
        lassign $last x1 y1
        lassign $point x2 y2
        lappend pieces [list wire $layer $width [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
          [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
      }
      set last $point
    } elseif {$op == $::opcode(VIA) || $op == $::opcode(TECH_VIA)} {
      set via [expr {$op == $::opcode(VIA) ? [$decoder getVia] : [$decoder getTechVia]}]
      set box [$via getBBox]
      lassign $last x y
      lappend pieces [list via [$via getTopLayer] 0 [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      set layer [expr {[$via getTopLayer] eq $layer ? [$via getBottomLayer] : [$via getTopLayer]}]
    } elseif {$op == $::opcode(RECT)} {
      lassign $last x y
      lappend pieces [list patch $layer 0 $x $y $x $y]
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [expr {[$box isVia] ? [[expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}] getTopLayer] : [$box getTechLayer]}]
      lappend pieces [list special $layer 0 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $pieces
}

# Clock trunks as the tree script marks them: nets from the clock pads and
# the result divider down to the nets that feed the leaf buffers, whose
# loads are all buffers, inverters or clock mux data pins. Antenna diodes
# added after routing do not count as loads.
proc clock_trunks {} {
  set block [ord::get_db_block]
  set pending {}
  foreach port {core_clk adc_clk spi_sclk} {
    set pad [$block findInst u_pad_$port]
    if {$pad eq "NULL"} {
      continue
    }
    foreach iterm [$pad getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  set divider [$block findInst u_core/u_clocks/u_res_div]
  if {$divider ne "NULL"} {
    lappend pending [[$divider findITerm Q] getNet]
  }
  set seen {}
  set trunks {}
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
      set master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isInputSignal] || [string match sg13g2_antenna* $master]} {
        continue
      }
      incr loads
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^sg13g2_(buf|inv)_} $master] && !([string match sg13g2_mux2_* $master] && $pin ne "S")} {
        set all_trunk 0
      }
      if {[regexp {^sg13g2_(buf|inv|mux2|slgcp)_} $master]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$all_trunk && $loads > 0} {
      lappend trunks $net
    }
  }
  return $trunks
}

# A database counts as routed when every signal net with two or more pins
# has wires. Special nets (pad to bond pad) are joined by abutment.
set signal_nets {}
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  lappend signal_nets $net
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend unrouted [$net getName]
  }
}
set routed [expr {[llength $unrouted] == 0}]
set routing_state [expr {$routed ? "routed" : "not routed: [llength $unrouted] nets without wires, [lrange $unrouted 0 2]"}]
puts "routing: $routing_state"

# Routed rules fail on a database that is not routed, unless the stage is
# placement, where they are skipped
proc routed_rule {name ok detail} {
  if {$::placement_stage && !$::routed} {
    puts [format "%-4s %-16s %s" skip $name "placement stage, not routed"]
  } elseif {!$::routed} {
    rule $name 0 "not routed; $detail"
  } else {
    rule $name $ok $detail
  }
}

# Trunk taper at pins
# The detailed router draws a trunk at the default width inside a box of three
# pitches around a pin's access points, rounded out to the routing grid, and
# lets a segment run one grid step past that box. A narrow piece passes only
# when its centre line stays within 2.4 um of the bounding box of a pin of
# its net.
set taper_reach [expr {round(2.4 * $dbu)}]
proc in_taper {pin_boxes x1 y1 x2 y2} {
  foreach box $pin_boxes {
    lassign $box pin_x1 pin_y1 pin_x2 pin_y2
    if {$x1 >= $pin_x1 - $::taper_reach && $y1 >= $pin_y1 - $::taper_reach
        && $x2 <= $pin_x2 + $::taper_reach && $y2 <= $pin_y2 + $::taper_reach} {
      return 1
    }
  }
  return 0
}

set top_signal_level [[$tech findLayer Metal5] getRoutingLevel]
set square_nets {}
set high_nets {}
set trunks [clock_trunks]
set trunk_names [lmap net $trunks {$net getName}]
set narrow_nets {}
set narrow_pieces 0
foreach net $signal_nets {
  if {[$net getWire] eq "NULL" && [llength [$net getSWires]] == 0} {
    continue
  }
  set is_trunk [expr {[$net getName] in $trunk_names}]
  set pin_boxes {}
  if {$is_trunk} {
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set in_square 0
  set high ""
  set narrow 0
  foreach piece [wire_pieces $net] {
    lassign $piece kind layer width x1 y1 x2 y2
    if {[in_square $x1 $y1 $x2 $y2]} {
      set in_square 1
    }
    if {[$layer getRoutingLevel] > $top_signal_level} {
      set high [$layer getName]
    }
    if {$is_trunk && $kind eq "wire" && $width < 2 * [$layer getMinWidth]} {
      set half [expr {$width / 2}]
      if {![in_taper $pin_boxes [expr {$x1 + $half}] [expr {$y1 + $half}] [expr {$x2 - $half}] [expr {$y2 - $half}]]} {
        incr narrow
      }
    }
  }
  if {$in_square} {
    lappend square_nets [$net getName]
  }
  if {$high ne ""} {
    lappend high_nets "[$net getName] ($high)"
  }
  if {$narrow} {
    incr narrow_pieces $narrow
    lappend narrow_nets [$net getName]
  }
}

routed_rule square_wires [expr {[llength $square_nets] == 0}] \
  "[llength $square_nets] signal nets with wires or vias in the square [lrange $square_nets 0 2]"
routed_rule signal_layers [expr {[llength $high_nets] == 0}] \
  "[llength $high_nets] signal or clock nets above Metal5 [lrange $high_nets 0 2]"

# Clock trunk rule and width. The global router may drop the rule from a
# congested net (GRT-0273) while the database keeps it, so its log is read too.
set without_rule {}
foreach net $trunks {
  set ndr [$net getNonDefaultRule]
  if {$ndr eq "NULL" || [$ndr getName] ne "clock_trunk"} {
    lappend without_rule [$net getName]
  }
}
if {[info exists ::env(CHECK_GRT_LOG)]} {
  set grt_log $::env(CHECK_GRT_LOG)
} else {
  set grt_log [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]/logs/5_1_grt.log
}
set dropped {}
if {[file readable $grt_log]} {
  set handle [open $grt_log]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {GRT-0273\].*for net: (\S+)} $line -> name] && $name in $trunk_names && $name ni $dropped} {
      lappend dropped $name
    }
  }
  close $handle
  set log_note "[llength $dropped] dropped by the global router [lrange $dropped 0 2]"
} else {
  set log_note "global route log $grt_log not found"
}
routed_rule trunk_rule [expr {[llength $trunks] > 0 && [llength $without_rule] == 0 && [llength $dropped] == 0 && [file readable $grt_log]}] \
  "[llength $trunks] trunk nets, [llength $without_rule] without clock_trunk [lrange $without_rule 0 2]; $log_note"
routed_rule trunk_width [expr {[llength $trunks] > 0 && $narrow_pieces == 0}] \
  "$narrow_pieces wire pieces under twice the minimum width beyond the [format %.1f [expr {double($taper_reach) / $dbu}]] um taper at pins, on [llength $narrow_nets] trunk nets [lrange $narrow_nets 0 2]"
# The rule lines name three nets at most; the full lists follow, so that a
# net can be found among many (the rejection test looks for its planted one)
if {[llength $without_rule] > 3} {
  puts "list trunk_rule [join $without_rule]"
}
if {[llength $narrow_nets] > 3} {
  puts "list trunk_width [join $narrow_nets]"
}

puts [expr {$failures ? "floorplan check: $failures rules failed" : "floorplan check: all rules hold"}]
exit [expr {$failures ? 1 : 0}]
