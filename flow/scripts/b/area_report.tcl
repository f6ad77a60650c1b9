# Cells and area by kind on a database (AREA_DB), written to AREA_OUT

read_db $::env(AREA_DB)
source flow/scripts/b/area.tcl
report_area_by_kind $::env(AREA_OUT)

# tie cells in all, the spare groups' own included
set ties 0
set spare_ties 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    incr ties
    if {[string match spare_* [$inst getName]]} {
      incr spare_ties
    }
  }
}
set handle [open $::env(AREA_OUT) a]
puts $handle "tie cells in all: $ties ($spare_ties of them in the spare groups)"
close $handle
