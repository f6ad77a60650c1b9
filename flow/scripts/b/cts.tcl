# Clock trees, timing repair with propagated clocks, and legal placement

source flow/scripts/setup.tcl
read_stage 3_place
source flow/scripts/b/leads.tcl
source flow/scripts/b/trunks.tcl
source flow/scripts/b/area.tcl
set block [ord::get_db_block]

# Memory clock gates off the tree
# Each gate is fixed beside its memory's clock pin and gets a branch of its
# own once the register tree stands, at the lead that the memory's paths ask
# for.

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


# Constraints against the built register tree
set ::clock_tree_built 1
read_sdc flow/sdc/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]

# Useful skew
# The read from u_spi/bus_addr into u_regs/register_data runs through the
# whole address decode and read mux, and release 1.1 signed it off at
# +0.016 ns. In the first 1.2 trial the register_data registers sat on
# leaves that the tree brought in 0.44 ns ahead of bus_addr. Their own
# launch paths go to the SPI shift register under a max delay that ignores
# clock latency, so they can capture later. The reference reads into
# u_corr/u_load/ref_word_data come from u_ref_0 and u_ref_2 in the
# northwest, where no early tree net is nearer than 1,400 um, so the tree
# reaches less lead there than the read needs. Four stages give each group
# of registers about 0.45 ns, before the memory leads are planned.
source flow/scripts/b/skew.tcl
skew_tap u_core/u_regs/register_data* 4
skew_tap u_core/u_corr/u_load/ref_word_data* 4
estimate_parasitics -placement

# First branches
# Each gate goes on the candidate nearest to it, which gives every memory
# a lead to measure its paths at, and the delay of its branch for its
# length.
set candidates [tree_candidates]
set memories {}
set index 0
foreach gate $memory_gates {
  set memory [[memory_clock_pin $gate] getInst]
  lassign [$gate getLocation] gate_x gate_y
  set best ""
  foreach candidate $candidates {
    lassign $candidate net arrival x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {[reachable $x $y $gate_x $gate_y] && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $candidate]
    }
  }
  lassign [lindex $best 1] net arrival x y
  hang_branch $gate $index $net $x $y
  lappend memories [list $gate $memory $index]
  incr index
}
estimate_parasitics -placement

# Windows
# The allowed count of inputs short of hold is release 1.1's count of
# inputs behind delay cells, memory by memory (flow/b/memory_holds.tsv).
set allowed {}
set handle [open flow/b/memory_holds.tsv]
foreach line [lrange [lsearch -all -inline -not [split [string trim [read $handle]] "\n"] "#*"] 1 end] {
  lassign [split $line \t] name cells inputs
  dict set allowed $name $inputs
}
close $handle

# Leads that each reachable tree net would give, by the present branch's
# delay less its wire, and the wire's delay for the new length
set branch_delay 0.0002
proc branch_estimates {gate memory candidates} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set buffer [branch_buffer_of $gate]
  set source [[[$buffer findITerm A] getNet] getFirstOutput]
  set source_arrival [get_property [get_pins [[$source getInst] getName]/[[$source getMTerm] getName]] arrival_max_rise]
  lassign [$gate getLocation] gate_x gate_y
  lassign [$buffer getLocation] buffer_x buffer_y
  set length [expr {(abs($buffer_x - $gate_x) + abs($buffer_y - $gate_y)) / double($dbu)}]
  set memory_arrival [memory_clock_arrival $memory max]
  set registers [expr {[memory_lead $memory max] + $memory_arrival}]
  set fixed [expr {$memory_arrival - $source_arrival - $::branch_delay * $length}]
  set estimates {}
  foreach candidate $candidates {
    lassign $candidate net arrival x y
    if {![reachable $x $y $gate_x $gate_y]} { continue }
    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
    lappend estimates [list [expr {$registers - ($arrival + $fixed + $::branch_delay * $distance)}] $distance $net $x $y]
  }
  return $estimates
}

# Windows at the present branches
# The hold bound moves the fast corner's lead, which changes by about the
# ratio of the register tree's fast and slow insertion delays. That ratio
# holds for the tree but not for the gate and wire, so the windows are taken
# again at each new branch, and the last ones are the plan.
proc plan_leads {memories allowed file} {
  set plans {}
  set handle [open $file w]
  puts $handle [join {memory low high plan plan_fast ratio read_bound hold_bound setup_bound reach lead lead_fast read write hold allowed} \t]
  foreach entry $memories {
    lassign $entry gate memory index
    set name [$memory getName]
    set lead [memory_lead $memory max]
    set registers_slow [expr {$lead + [memory_clock_arrival $memory max]}]
    set registers_fast [expr {[memory_lead $memory min] + [memory_clock_arrival $memory min]}]
    set ratio [expr {$registers_fast / $registers_slow}]
    lassign [memory_slacks $memory] read write holds
    set reach [tcl::mathfunc::max {*}[lmap estimate [branch_estimates $gate $memory $::candidates] {lindex $estimate 0}]]
    lassign [lead_window $lead $ratio $read $write $holds [dict get $allowed $name] [expr {$reach - 0.05}]] \
      low high plan low_read low_hold high_setup
    dict set plans $name $plan
    set lead_fast [memory_lead $memory min]
    set plan_fast [expr {$lead_fast - ($lead - $plan) * $ratio}]
    puts $handle [join [concat [list $name] [lmap value [list $low $high $plan $plan_fast $ratio \
      $low_read $low_hold $high_setup $reach $lead $lead_fast $read $write [lindex $holds 0]] {format %.3f $value}] \
      [list [dict get $allowed $name]]] \t]
    puts [format "%s: lead %.3f ns, read %.3f, write %.3f, hold %.3f, reach %.3f; window %.3f to %.3f, plan %.3f" \
      $name $lead $read $write [lindex $holds 0] $reach $low $high $plan]
  }
  close $handle
  return $plans
}

# Branches one level early
# A branch goes on the net whose estimated lead comes one tree level above
# the plan, since trims after global routing can only take a lead down, or
# on the earliest net if none reaches that far. A branch that came out
# short of its plan, or far above it, is moved again.
set level_delay 0.15
for {set round 0} {$round < 3} {incr round} {
  set candidates [tree_candidates]
  set plans [plan_leads $memories $allowed $flow_dir/4_cts_leads.tsv]
  if {$round == 2} {
    break
  }
  set moved 0
  foreach entry $memories {
    lassign $entry gate memory index
    set name [$memory getName]
    set plan [dict get $plans $name]
    set lead [memory_lead $memory max]
    if {$lead >= $plan + 0.05 && $lead <= $plan + 0.45} {
      continue
    }
    set best ""
    foreach estimate [branch_estimates $gate $memory $candidates] {
      lassign $estimate value distance net x y
      set cost [expr {$value < $plan + 0.05 ? 10.0 - $value : abs($value - $plan - $level_delay) + 0.0005 * $distance}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $value $distance $net $x $y]
      }
    }
    lassign $best cost value distance net x y
    hang_branch $gate $index $net $x $y
    incr moved
    puts [format "%s: branch on %s, %.0f um away, lead estimate %.3f ns for a plan of %.3f" \
      $name [$net getName] $distance $value $plan]
  }
  estimate_parasitics -placement
  puts "Branches moved in round $round: $moved"
}
foreach entry $memories {
  lassign $entry gate memory index
  puts [format "%s: lead %.3f ns at placement estimate, plan %.3f" [$memory getName] \
    [memory_lead $memory max] [dict get $plans [$memory getName]]]
}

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

# Setup with margin, then hold at both corners
# Global routing costs about 0.2 ns of the tree stage's slack, so setup is
# repaired towards 0.3 ns here. Hold repair keeps the same setup margin: in
# the first 1.2 run its delay cells on the reset and memory-enable fanout
# trees later cost those paths their setup at global route.
# The flow's SDC times the scan ports at the core clock, which only the
# shift mode's 40 ns applies to in sign-off. Left in, scan_out[0] stands
# first among setup endpoints, where the resizer gives up.
set_false_path -setup -from [get_ports {scan_en test_mode}]
set_false_path -setup -to [get_ports {scan_out*}]
repair_timing -setup -setup_margin 0.3 -skip_pin_swap -verbose
repair_timing -hold -hold_margin 0.08 -setup_margin 0.3 -verbose
unset_path_exceptions -setup -from [get_ports {scan_en test_mode}]
unset_path_exceptions -setup -to [get_ports {scan_out*}]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_area_by_kind $flow_dir/reports/4_cts_area.txt
source flow/scripts/memory_clocks.tcl
puts [format "Memory clocks: worst %.3f ns ahead of their capture registers" \
  [memory_clock_report $flow_dir/reports/4_cts_memory_clocks.txt]]

mark_clock_trunks

write_stage 4_cts
