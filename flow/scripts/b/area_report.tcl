# Cells and area by kind on a database (AREA_DB), written to AREA_OUT

read_db $::env(AREA_DB)
source flow/scripts/b/area.tcl
report_area_by_kind $::env(AREA_OUT)
