# Global placement, scan stitching, shared ties, spares, repair and legal placement

source flow/scripts/setup.tcl
read_stage 2_floorplan
source flow/scripts/scan.tcl
source flow/scripts/b/ties.tcl
source flow/scripts/b/spares.tcl

global_placement -density 0.60 -pad_left 1 -pad_right 1 -skip_io

stitch_scan_chains 4
global_connect

share_ties sg13g2_tiehi
share_ties sg13g2_tielo
insert_spares
global_connect

estimate_parasitics -placement
repair_design

# Setup margin
# The placed slack reads about 0.2 ns better than the slack after global
# route in release 1.1, and sign-off then kept 0.016 ns. Repair here aims at
# 0.3 ns, so that the later stages start with room for their own 0.1 ns.
repair_timing -setup -setup_margin 0.3 -skip_pin_swap
detailed_placement
optimize_mirroring
fix_spares $flow_dir/spares.tsv
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] ni {R0 MX}} {
    error "macro [$inst getName] stands in [$inst getOrient]"
  }
}

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

check_setup -verbose -unconstrained_endpoints > $flow_dir/reports/3_place_unconstrained.rpt
set handle [open $flow_dir/reports/3_place_unconstrained.rpt]
set unconstrained [lsearch -all -inline -not [lrange [split [string trim [read $handle]] "\n"] 1 end] "*res_clk"]
close $handle
if {[llength $unconstrained] > 0} {
  error "[llength $unconstrained] unconstrained endpoints, see reports/3_place_unconstrained.rpt"
}

source flow/scripts/b/area.tcl
report_area_by_kind $flow_dir/reports/3_place_area.txt

write_stage 3_place
write_def $flow_dir/3_place.def
