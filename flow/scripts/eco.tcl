# Hold ECO on the routed database at one corner

# One corner a session. With both corners loaded, the divided result clock
# takes the slow latency up to its divider at the fast corner too, and
# repair then sees hold misses of several ns on the res_div registers that
# sign-off does not see.
set flow_dir $::env(FLOW_DIR)
set corner $::env(ECO_CORNER)
set output $::env(ECO_OUT)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $flow_dir/$::env(ECO_IN).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc flow/sdc/flow.sdc
set_propagated_clock [all_clocks]

# Routed parasitics
# Extraction rewrites the wires in memory, and the router then stops on
# non-orthogonal segments (DRT-1010), so the parasitics are extracted in a
# session of their own and read back here from SPEF.
set spef $flow_dir/${output}_$corner.spef
if {$::env(ECO_STEP) eq "extract"} {
  source flow/scripts/extract.tcl
  write_corner_spef $spef $corner
  exit
}

# Nets over their slew or load, pads' board side aside
proc overloaded_nets {report} {
  report_check_types -max_slew -max_capacitance -violators > $report
  set handle [open $report r]
  set text [read $handle]
  close $handle
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line - pin_name]} { continue }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} { continue }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} { continue }
    if {[llength [$net getBTerms]] > 0} { continue }
    dict set nets [$net getName] [list $net [get_nets -of_objects $pin]]
  }
  return $nets
}

# Register clock pins over this slew at slow get a buffer of their own.
# Sign-off holds them to 150 ps at typical, and a slow slew is never below
# the typical one, so the typical limit is applied at slow. The sixth run's
# 0.3 ns let ref_wen[2] through at 0.221 ns slow, 179.6 ps typical; the next
# register clock pin stood at 0.141 ns slow.
set far_clock_slew 0.15

# A later slow pass first reads the routing that the pass before it left.
# If no net is over its slew or load and setup and hold are met, the
# database goes on unchanged. The fifth run's sign-off found three pins over
# their load on nets that the last pass's own routing had made long, so the
# passes go on until one finds nothing to repair.
if {[info exists ::env(ECO_CHECK)] && $::env(ECO_CHECK)} {
  estimate_parasitics -placement
  read_spef $spef
  set_false_path -setup -from [get_ports {scan_en test_mode}]
  set_false_path -setup -to [get_ports {scan_out*}]
  set overloaded [dict size [overloaded_nets $flow_dir/reports/${output}_check.rpt]]
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set far_clock_pins 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $far_clock_slew
        && ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      incr far_clock_pins
    }
  }
  puts [format "ECO check: %d nets over slew or load, setup %.3f ns, hold %.3f ns, %d register clock pins over %.2f ns" \
    $overloaded $setup $hold $far_clock_pins $far_clock_slew]
  if {$overloaded == 0 && $setup >= 0 && $hold >= 0 && $far_clock_pins == 0} {
    puts "ECO check: clean"
    file copy -force $flow_dir/$::env(ECO_IN).odb $flow_dir/$output.odb
    close [open $flow_dir/$output.clean w]
    exit
  }
  # The last check repairs nothing: a database whose own routing is not
  # clean goes no further
  if {[info exists ::env(ECO_FINAL)] && $::env(ECO_FINAL)} {
    report_check_types -max_slew -max_capacitance -violators
    report_checks -path_delay max -group_path_count 5
    report_checks -path_delay min -group_path_count 5
    error [format "ECO: the last pass's routing is not clean: %d nets over slew or load, setup %.3f ns, hold %.3f ns, %d clock pins" \
      $overloaded $setup $hold $far_clock_pins]
  }
  unset_path_exceptions -setup -from [get_ports {scan_en test_mode}]
  unset_path_exceptions -setup -to [get_ports {scan_out*}]
}

set block [ord::get_db_block]
set locations {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers

# The resizer estimates each net that it changes from placement, and the
# nets it leaves alone keep their extracted values from SPEF. Without an
# estimate source it buffers no net at all: the first slow pass logged
# RSZ-0075 (makeBufferedNet failed) on every candidate and only resized.
estimate_parasitics -placement
read_spef $spef
report_worst_slack -max
report_worst_slack -min
report_tns
global_route -start_incremental

# Scan enable
# The flow leaves scan_en without a hold check, so that placement and the
# tree do not put delay cells on each of its loads. Shift mode launches it
# at 0 ns against the pins, so here the check comes back and delay cells
# go in at the root, right after the pad, until the worst load has 0.6 ns
# at the fast corner (0.1 ns at slow). The slow passes' repair_design may
# buffer the long wire behind those cells: in the eighth run's database it
# put a buf_8 there, and shift hold at the fast corner fell from +0.352 to
# -0.147 ns. The margin covers that, and scan_en has the whole 40 ns shift
# period for setup.
set scan_enable_margin [expr {$corner eq "fast" ? 0.6 : 0.1}]
unset_path_exceptions -hold -from [get_ports scan_en]
proc scan_enable_hold {} {
  set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay min] 0]
  return [get_property $path slack]
}
set dbu [$block getDbUnitsPerMicron]
lassign [[[$block findInst u_pad_scan_en] findITerm p2c] getAvgXY] - pad_x pad_y
set location [list [expr {double($pad_x) / $dbu}] [expr {double($pad_y) / $dbu}]]
for {set count 0} {$count < 6 && [scan_enable_hold] < $scan_enable_margin} {incr count} {
  puts [format "scan_en hold %.3f ns, delay cell %d" [scan_enable_hold] [expr {$count + 1}]]
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects [get_pins u_pad_scan_en/p2c]] \
    -location $location -buffer_name scan_enable_delay_$count
}
puts [format "scan_en hold %.3f ns after %d delay cells" [scan_enable_hold] $count]

# Result ports
# The forwarded res_clk leaves through its own pad into the board's 10 pF,
# and its rising edge is about 0.5 ns slower there than a falling result
# bit, so the result outputs miss hold at the fast corner. repair_timing
# does not take these port endpoints, so delay cells go in ahead of each
# result pad, as for scan_en, until the port has 0.1 ns of hold.
proc port_slack {port kind} {
  set path [lindex [find_timing_paths -to [get_ports $port] -path_delay $kind] 0]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}
proc port_hold {port} {
  return [port_slack $port min]
}
set delay_cells 0
foreach port [get_ports {res_valid res_data[*]}] {
  set name [get_full_name $port]
  set pad ""
  foreach iterm [[$block findNet $name] getITerms] {
    if {[string match sg13g2_IOPadOut* [[[$iterm getInst] getMaster] getName]]} {
      set pad [[$iterm getInst] getName]
    }
  }
  if {$pad eq ""} {
    error "no output pad on $name"
  }
  set input [get_pins $pad/c2p]
  lassign [[[$block findInst $pad] findITerm c2p] getAvgXY] - pin_x pin_y
  set pin_location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
  set tag [regsub -all {[^A-Za-z0-9]} $name _]
  # each cell keeps 1 ns of the port's setup slack
  for {set count 0} {$count < 4 && [port_hold $name] < 0.1 && [port_slack $name max] > 1.0} {incr count} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $input \
      -location $pin_location -buffer_name result_hold_${tag}_$count -net_name result_hold_${tag}_net_$count
    incr delay_cells
  }
  puts [format "%s hold %.3f ns after %d delay cells" $name [port_hold $name] $count]
}
puts "result ports: $delay_cells delay cells"

# Register clock pins far out on a leaf net
# The tree builder hangs a few registers on a leaf buffer whose other loads
# lie several hundred um away (the third run's rd_valid of the capture FIFO,
# 631 um from its buffer on a 945 um net, 428 ps of clock slew at typical
# against sign-off's 150 ps; after global routing of the fourth run the slow
# corner read 0.31 to 0.71 ns on five register clock pins, and at most 0.26
# ns on every other clock pin, macros included). A buffer of the leaf
# buffer's kind goes in beside each such register, driven from the same
# net, so that the long wire ends on a buffer input. One buffer at the
# centre of two such registers of one net left one of them at 239 ps at
# typical in the fifth run, so each register gets its own. The registers' clock arrives one buffer
# later; the hold repair below and the later passes see it.
proc buffer_far_clock_pins {slew_limit} {
  set block [ord::get_db_block]
  set trunk_rule [$block findNonDefaultRule clock_trunk]
  set far {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $slew_limit} { continue }
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} { continue }
    lappend far $pin
  }
  set count 0
  foreach pin $far {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set net_name [$net getName]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} {
      error "clock net $net_name has no driving cell"
    }
    puts [format "clock pin %s on %s: slew %.3f ns" [get_full_name $pin] $net_name [get_property $pin slew_max]]
    lassign [$iterm getAvgXY] - x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name far_clock_buffer_$count -net_name far_clock_net_$count
    # A leaf net whose registers all went behind such buffers now feeds
    # buffers only, so it is a trunk net of the tree and takes the trunk
    # rule (the fifth run's layout check found two such nets without it).
    set only_buffers 1
    foreach other [$net getITerms] {
      set master [[[$other getInst] getMaster] getName]
      if {[$other isInputSignal] && ![string match sg13g2_antenna* $master] && ![regexp {^sg13g2_(buf|inv)_} $master]} {
        set only_buffers 0
      }
    }
    if {$only_buffers && $trunk_rule ne "NULL" && [$net getNonDefaultRule] eq "NULL"} {
      $net setNonDefaultRule $trunk_rule
      puts "clock net $net_name now feeds buffers only: trunk rule"
    }
    incr count
  }
  return $count
}

# insert_buffer -load_pins legalizes the new cell at once, and crashed with
# signal 8 in the detailed placer (pointOffMacro) until check_placement had
# read the placement in; a first version that made the buffer in the
# database instead left the estimator inconsistent (EST-0104)
if {$corner eq "slow"} {
  check_placement
  puts "far clock pins: [buffer_far_clock_pins $far_clock_slew] buffers"
}

# Slew and load
# Sign-off found 195 pins over their slew limit and 81 over their load at
# the slow corner after the first ECO (long routed nets on reset and BIST
# fanout trees, 0.4 pF on a buf_1). The extraction already carries the slow
# corner's capacitance factor; the margins cover nets that this pass's own
# routing makes longer.
if {$corner eq "slow"} {
  repair_design -slew_margin 20 -cap_margin 20 -verbose
}

# Nets still over their slew or load after repair_design
# repair_design plans its buffers on the net's Steiner estimate, so a net
# that the router took round the macros keeps its extracted load: the
# fourth run's sign-off found 54 pins over their slew limit at slow, on
# about 20 nets from drive-1 gates in the register file and the loader
# (u_regs _2988_, an o21ai_1, 359 fF and 5.3 ns on a 375 um single-load
# net), a flop's Q at 350 fF and two SRAM outputs over their 64 fF. A
# buffer goes in beside the driver of each such net.
proc buffer_overloaded_nets {buffer_cell report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets [overloaded_nets $report]
  set count 0
  dict for {name entry} $nets {
    lassign $entry net sta_net
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { continue }
    set master [[$driver getInst] getMaster]
    # pads face the board
    if {[string match sg13g2_IOPad* [$master getName]]} { continue }
    lassign [$driver getAvgXY] - x y
    # A strong buffer that misses a pin's own limit at the far end of its
    # wire gets its buffer beside the loads instead. The seventh run's
    # passes 3 to 5 left BIST address bit 6 at 0.62 ns on the u_ref_1 and
    # u_ref_3 pins (limit 0.60 ns) behind such a buffer, which neither
    # repair_design nor a buffer at the driver took.
    if {[regexp {buf_(4|8|16)$} [$master getName]]} {
      set sum_x 0
      set sum_y 0
      set loads 0
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          lassign [$other getAvgXY] - load_x load_y
          incr sum_x $load_x
          incr sum_y $load_y
          incr loads
        }
      }
      if {$loads == 0} { continue }
      set x [expr {$sum_x / $loads}]
      set y [expr {$sum_y / $loads}]
    }
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    insert_buffer -buffer_cell $buffer_cell -net $sta_net -location $location \
      -buffer_name overload_buffer_$count
    puts [format "over slew or load: net %s from %s (%s), buffer at %.0f %.0f um" $name [[$driver getInst] getName] [$master getName] {*}$location]
    incr count
  }
  return $count
}

# On the fourth run's first slow-pass database read with its extraction: 47
# buffers, and no pin but the pads' board side over its limit afterwards.
if {$corner eq "slow"} {
  puts "over slew or load: [buffer_overloaded_nets sg13g2_buf_4 $flow_dir/reports/${output}_overloaded.rpt] buffers"
}

# Single-load long nets on failing paths. repair_timing rebuffers only a
# driver with two loads or more, so a weak gate ahead of a long net to one
# load keeps its slow edge: after the first slow pass the reference read
# still had an a22oi_1 driving 400 um (1.33 ns slew, 1.06 ns). A buffer goes
# in beside each such driver (a gate of drive 1 or 2, not a buffer) on a
# path with less than the limit of slack.
proc buffer_single_load_nets {slack_limit min_length buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set done {}
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $slack_limit -sort_by_slack]
  set count 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} { continue }
      if {[get_property $pin is_port]} { continue }
      set pin_name [get_full_name $pin]
      set inst_name [get_full_name [get_cells -of_objects $pin]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { continue }
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE"} { continue }
      # buffers and strong gates already drive their wire
      if {[string match {*buf*} [$master getName]] || [string match {*dly*} [$master getName]]
          || ![regexp {_[12]$} [$master getName]]} { continue }
      set mterm [lindex [split $pin_name /] end]
      set iterm [$inst findITerm $mterm]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} { continue }
      if {[dict exists $done [$net getName]]} { continue }
      set loads {}
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} { lappend loads $other }
      }
      if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} { continue }
      lassign [$iterm getAvgXY] - x0 y0
      lassign [[lindex $loads 0] getAvgXY] - x1 y1
      set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
      if {$length < $min_length} { continue }
      dict set done [$net getName] 1
      set location [list [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
      insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $pin] -location $location \
        -buffer_name single_load_buffer_$count
      puts [format "single-load net %s from %s (%s), %.0f um: buffer at the driver" [$net getName] $pin_name [$master getName] $length]
      incr count
    }
  }
  return $count
}

# Setup
# Until the flow read its extraction back from SPEF, its own reports
# showed setup met, and the memory read paths reached sign-off 1 ns short
# (u_ref_0 to the correlator's loader: 6.7 ns in the macro, then a 450 um
# net on an a22oi_1). The extraction carries the slow corner's capacitance
# factor; the margin covers nets that this pass's own routing makes longer.
# The flow's own bound of one core period on scan_en and test_mode is left
# out of this repair: it made 1,900 scan-enable pins the worst endpoints,
# while sign-off times both per mode (shift at 40 ns, capture and operation
# with them held by case analysis). The scan outputs likewise: the flow's
# SDC counts the launching register's clock latency against one core period
# into the board's load, while sign-off bounds them to one period without
# it in operation and BIST, and times them at 40 ns in shift.
if {$corner eq "slow"} {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
  set_false_path -setup -to [get_ports {scan_out*}]
  # Sizing goes first. With the whole move list, the first run on the
  # capture column floorplan stopped in its third slow pass on GRT-0703 (no
  # route segment at a pin position) on its first move, at u_ref_2's
  # A_DIN[40] (-0.194 ns). Sizing alone took that pass to +0.233 ns.
  repair_timing -setup -setup_margin 0.2 -skip_pin_swap -sequence "sizeup" -verbose
  repair_timing -setup -setup_margin 0.2 -skip_pin_swap -verbose
  report_worst_slack -max
  report_tns
  set count [buffer_single_load_nets 0.2 150 sg13g2_buf_4]
  puts "setup: $count buffers at weak drivers of long single-load nets"
  repair_timing -setup -setup_margin 0.2 -skip_pin_swap
}

# The other misses are at the memory inputs, where the macros' hold times
# (about 0.4 ns fast, 1 ns slow) exceed the registers' clock-to-output
# The margin covers nets that this pass's own routing changes.
repair_timing -hold -hold_margin 0.1 -verbose
report_worst_slack -max
report_worst_slack -min
report_tns

# Only new cells are legalized. Every cell that was there before, with its
# master unchanged, is locked meanwhile, so that no clock buffer moves and
# no clock net loses its wires: in an ECO that let detailed_placement move
# existing cells, the incremental route left 302 clock nets with a
# dangling segment on their trunk rule (sign-off's trace found them open).
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [lindex [dict get $locations $name] 1] eq [[$inst getMaster] getName]} {
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
}
puts "ECO: [llength $held] cells held in place"
detailed_placement

# Diodes for the memory and pad pins and the gates that this pass's
# buffers put on new nets, and for any that legalization pushed away
source flow/scripts/pin_diodes.tcl
puts "ECO: pin diodes added: [place_pin_diodes]"
check_placement -verbose

# Wires of every net on a new, moved or resized cell are taken up, and only those
# nets are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  odb::dbWire_destroy [$net getWire]
}

set trunks_touched 0
foreach net [dict values $touched] {
  if {[$net getNonDefaultRule] ne "NULL"} { incr trunks_touched }
}
puts "ECO: [dict size $touched] nets routed again, $trunks_touched of them trunk nets"

# Trunks
# A detailed route on a database that already holds the trunks' wires
# writes 302 of the 442 back with a lost segment at a tapered pin, and the
# next pass then stops on DRT-0206. Taken up, they are routed again in full
# from their guides, which came out clean. Holding them instead, as special
# nets with their shapes as special wires and their guides set aside, left
# two Metal2 spacing errors at a new buffer's pin that the router could not
# clear, and the router then crashed writing its access points back
# (signal 11), with and without the trunks' pins marked special.
set trunk_wires 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL" && ![dict exists $touched [$net getName]]} {
    odb::dbWire_destroy [$net getWire]
    incr trunk_wires
  }
}
puts "ECO: $trunk_wires further trunk nets routed again"
global_route -end_incremental

# Antennas on the rerouted nets, two rounds at most, as after detailed
# routing. Diodes put in on the global routes ahead of the first detailed
# route would save most of these routes (six of the fifth run's nine), but
# on the fifth run's database the route after them stopped with DRT-1231 (a
# clock buffer's output without an access point).
set route_args [list -output_drc $flow_dir/reports/${output}_drc.rpt -verbose 1]
detailed_route {*}$route_args

for {set round 1} {$round <= 2} {incr round} {
  if {![repair_antennas sg13g2_antennanp -ratio_margin 10]} {
    break
  }
  detailed_route {*}$route_args
}
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { incr ruled }
}
puts "ECO: $ruled nets with the trunk rule after routing"
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_antennas -report_file $flow_dir/reports/${output}_antennas.rpt

# the held cells are free again; the antenna rounds above placed diodes
# around them
foreach inst $held {
  $inst setPlacementStatus PLACED
}

write_db $flow_dir/$output.odb
