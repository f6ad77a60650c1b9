# Clock arrival at each memory port against the registers that capture its read data

proc memory_clock_report {file} {
  set handle [open $file w]
  puts $handle [format "%-32s %8s %8s %8s %8s %5s" port memory reg_min reg_max ahead regs]
  set worst 1e9
  foreach clock_pin [get_pins -hierarchical */u_sram/?_CLK] {
    set name [get_full_name $clock_pin]

    # path ends go stale once an arrival is asked for, so names come first
    set endpoints {}
    foreach path [find_timing_paths -from $clock_pin -path_delay max -group_path_count 400 -endpoint_path_count 1] {
      lappend endpoints [get_full_name [get_property [lindex [get_property $path points] end] pin]]
    }

    set arrivals {}
    foreach endpoint $endpoints {
      set pin [get_pins -quiet $endpoint]
      if {$pin eq ""} { continue }
      set cell [get_cells -of_objects $pin]
      if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} { continue }
      foreach capture [get_pins -of_objects $cell -filter "is_clock==1"] {
        lappend arrivals [get_property $capture arrival_max_rise]
      }
    }
    if {[llength $arrivals] == 0} { continue }
    set memory_arrival [get_property $clock_pin arrival_max_rise]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set ahead [expr {$low - $memory_arrival}]
    set worst [expr {min($worst, $ahead)}]
    puts $handle [format "%-32s %8.3f %8.3f %8.3f %8.3f %5d" $name $memory_arrival $low $high $ahead [llength $arrivals]]
  }
  puts $handle [format "worst: memory clock %.3f ns ahead of its earliest capture register" $worst]
  close $handle
  return $worst
}
