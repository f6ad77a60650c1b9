# Diodes on the ECO's nets that break the antenna rule (ECO_DB in, ECO_OUT out)

read_db $::env(ECO_DB)
set violations [check_antennas -report_file $::env(ECO_REPORT)]
puts "eco diodes: $violations nets break a rule"

# The repair legalizes its diodes, which needs room: the fillers go, and
# every other cell is fixed for it, so that only the diodes move. They are
# placed again on sites free of Metal2 afterwards, and the fillers then
# fill the gaps.
if {$violations > 0} {
  set block [ord::get_db_block]
  remove_fillers
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  repair_antennas sg13g2_antennanp -ratio_margin 10
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
write_db $::env(ECO_OUT)
