# Memory clock leads at one corner on a stage's database, against the plan

set flow_dir $::env(FLOW_DIR)
set stage $::env(STAGE_DB)
set corner $::env(CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $flow_dir/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc flow/sdc/func.sdc
set_propagated_clock [all_clocks]
if {[string match {5_[234]_*} $stage] || [string match {6_*} $stage]} {
  source flow/scripts/extract.tcl
  set spef [file join $flow_dir reports ${stage}_leads_$corner.spef]
  write_corner_spef $spef $corner
  read_spef $spef
  file delete $spef
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
source flow/scripts/b/leads.tcl

# The slow corner reads late arrivals, the fast corner early ones, as the
# plan took them
set side [expr {$corner eq "slow" ? "max" : "min"}]
set handle [open $flow_dir/reports/${stage}_leads_$corner.tsv w]
puts $handle "memory\tlead\tread\twrite\thold"
foreach gate [memory_gates] {
  set memory [[memory_clock_pin $gate] getInst]
  lassign [memory_slacks $memory] read write holds
  puts $handle [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" [$memory getName] [memory_lead $memory $side] $read $write [lindex $holds 0]]
}
close $handle
