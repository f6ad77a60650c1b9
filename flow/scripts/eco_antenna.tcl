# Antenna check of the ECO's database: its new routing must pass as it is

read_db $::env(ECO_FLOW)/5_3_eco.odb
set violations [check_antennas -report_file $::env(ECO_FLOW)/reports/5_3_eco_antennas.rpt]
puts "eco antennas: $violations nets break a rule"
if {$violations != 0} {
  error "the ECO's routing breaks the antenna rule on $violations nets"
}
