# Worst setup and hold path through each signal port, one mode at one corner

# One corner a session, as sign-off reads it (see timing.tcl).
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(REPORT_OUT)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(REPORT_DB)
read_sdc flow/sdc/$mode.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1

# Sign-off's own extraction, read after the SDC so that its loads stand
set spef $::env(REPORT_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance fF

file mkdir [file dirname $out]
write_sdc -no_timestamp -digits 4 $out.sdc

proc full_name {object} {
  if {$object in {NULL {}}} {
    return -
  }
  get_full_name $object
}

proc clock_of {clock} {
  if {$clock in {NULL {}}} {
    return [list - -]
  }
  list [get_full_name $clock] [format %.4f [get_property $clock period]]
}

# a row a port and side; "-" where no path is constrained
set table [open $out.part w]
puts $table [join {mode corner port direction side slack startpoint endpoint launch capture period} \t]
set ports [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] {
  if {[get_property $port direction] ni {input output}} continue
  get_full_name $port
}]]
foreach name $ports {
  set port [get_ports $name]
  set direction [get_property $port direction]
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    set paths [find_timing_paths $through $port -path_delay $side -group_path_count 1 -sort_by_slack]
    set worst {}
    foreach path $paths {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    if {$worst eq ""} {
      puts $table [join [list $mode $corner $name $direction $side - - - - - -] \t]
      continue
    }
    lassign [clock_of [get_property $worst endpoint_clock]] capture period
    set launch [lindex [clock_of [get_property $worst startpoint_clock]] 0]
    puts $table [join [list $mode $corner $name $direction $side [format %.4f [get_property $worst slack]] \
      [full_name [get_property $worst startpoint]] [full_name [get_property $worst endpoint]] $launch $capture $period] \t]
  }
}
close $table

# the worst path of each interface, in full
set groups {
  adc {adc_main[*] adc_aux[*]}
  result {res_data[*] res_valid}
  spi_in {spi_mosi spi_cs_n}
  spi_out {spi_miso}
  scan_in {scan_in[*] scan_en}
  scan_out {scan_out[*]}
}
close [open $out.rpt w]
foreach {group patterns} $groups {
  set through [expr {[string match *_out $group] || $group eq "result" ? "-to" : "-from"}]
  foreach side {max min} {
    set text [open $out.rpt a]
    puts $text "==== $group, [dict get {max setup min hold} $side], $mode at $corner"
    close $text
    report_checks $through [get_ports $patterns] -path_delay $side -format full_clock_expanded \
      -fields {slew cap fanout} -digits 4 >> $out.rpt
  }
}
file rename -force $out.part $out.tsv
puts "ports of $mode at $corner in $out.tsv"
