# Pin diode check on any database: make pin-diodes PIN_DIODE_DB=path.odb

read_db $::env(PIN_DIODE_DB)
source flow/scripts/pin_diodes.tcl

# Planted faults for the rejection test: the diodes of the first target of
# a kind are taken out (memory, pad) or moved 100 um (gate)
if {[info exists ::env(PIN_DIODE_FAULT)] && $::env(PIN_DIODE_FAULT) ne ""} {
  set kind $::env(PIN_DIODE_FAULT)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set planted 0
  foreach target [pin_diode_targets] {
    lassign $target net iterm target_kind
    if {$target_kind ne $kind} { continue }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {![pin_diode_is_diode $inst]} { continue }
      if {$kind eq "gate"} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 100 * $dbu}] $y
      } else {
        odb::dbInst_destroy $inst
      }
      incr planted
    }
    puts "planted: $planted diodes of [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ($kind)"
    break
  }
  if {$planted == 0} {
    error "no diode to plant a $kind fault on"
  }
}

puts "pin diodes: [check_pin_diodes $::env(PIN_DIODE_REPORT)] targets served"
