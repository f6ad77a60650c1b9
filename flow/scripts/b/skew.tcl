# Useful skew on named capture registers

# Buffer stages go between a register's leaf net and its clock pin, one
# chain for the registers of each leaf net, so that the registers capture
# later. A register whose own launch paths have less setup slack than the
# chain's delay and a margin keeps its clock.
proc skew_tap {pattern stages {margin 0.5}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups {}
  set kept 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set paths [find_timing_paths -from [get_pins [$inst getName]/CLK] -path_delay max -group_path_count 1]
    if {[llength $paths] > 0 && [get_property [lindex $paths 0] slack] < 0.12 * $stages + $margin} {
      incr kept
      continue
    }
    dict lappend groups [[$clock getNet] getName] $inst
  }
  set chains 0
  dict for {net members} $groups {
    set pins [lmap inst $members {get_pins [$inst getName]/CLK}]
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set location [list [expr {double($sum_x) / [llength $members] / $dbu}] [expr {double($sum_y) / [llength $members] / $dbu}]]
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -location $location \
        -buffer_name skew_${chains}_$stage -net_name skew_${chains}_${stage}_net
    }
    incr chains
  }
  puts [format "Skew taps on %s: %d chains of %d stages, %d registers kept their clock" $pattern $chains $stages $kept]
}
