#!/usr/bin/env bash
# The layout check must reject utilization just outside its band and accept it just inside
set -euo pipefail

database=${1:?database or placed DEF}
check_script=${CHECK_SCRIPT:-flow/scripts/check_floorplan.tcl}
work=${FLOW_DIR:-build/flow}/check_utilization_rejects
mkdir -p "$work"
rm -f "$work"/*.odb "$work"/*.log "$work/cases.txt"

if [[ $database == *.def ]]; then
  source_var=CHECK_DEF
else
  source_var=CHECK_DB
fi

# band and areas as the check reads them from the good database
env "$source_var=$database" openroad -exit -no_init -no_splash -threads 2 "$check_script" > "$work/good.log" 2>&1 || true
line=$(grep -E "^(ok|FAIL) +utilization " "$work/good.log" || true)
pattern='cells ([0-9]+) um2, macros ([0-9]+) um2, core ([0-9]+) um2; 52% planned, ([0-9.]+) to ([0-9.]+)% accepted'
if [[ ! $line =~ $pattern ]]; then
  echo "no utilization line from the check on $database"
  tail -5 "$work/good.log"
  exit 1
fi
cells=${BASH_REMATCH[1]}
macros=${BASH_REMATCH[2]}
lowest=${BASH_REMATCH[4]}
highest=${BASH_REMATCH[5]}

# A tenth of a point beyond each bound must fail, and a tenth inside must
# pass. Cells are added where the figure has to rise and the core is
# widened where it has to fall, as growth and a larger floorplan would do.
awk -v lowest="$lowest" -v highest="$highest" 'BEGIN {
  printf "over %.1f fail\ntop %.1f pass\nbottom %.1f pass\nunder %.1f fail\n", highest + 0.1, highest - 0.1, lowest + 0.1, lowest - 0.1
}' > "$work/cases.txt"

cat > "$work/plant.tcl" <<'TCL'
if {[string match *.def $::env(DATABASE)]} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(DATABASE)
} else {
  read_db $::env(DATABASE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x1 [$core xMin]
set y1 [$core yMin]
set width [$core dx]
set height [$core dy]
set used [expr {($::env(CELLS) + $::env(MACROS)) * $dbu * $dbu}]
set core_area [expr {double($width) * $height}]
set master [[ord::get_db] findMaster sg13g2_buf_16]
set master_area [expr {double([$master getWidth]) * [$master getHeight]}]

set handle [open $::env(WORK)/cases.txt]
foreach {name target expected} [read $handle] {
  set added {}
  set wanted [expr {$target / 100.0 * $core_area - $used}]
  if {$wanted >= 0} {
    for {set i 0} {$i < ceil($wanted / $master_area)} {incr i} {
      lappend added [odb::dbInst_create $block $master planted_growth_$i]
    }
  } else {
    set scale [expr {sqrt($used / ($target / 100.0) / $core_area)}]
    $block setCoreArea [odb::new_Rect $x1 $y1 [expr {$x1 + round($width * $scale)}] [expr {$y1 + round($height * $scale)}]]
  }
  write_db $::env(WORK)/$name.odb
  puts "$name: [llength $added] cells added, core [format %.2f [expr {[[$block getCoreArea] dx] / double($dbu)}]] um a side"

  foreach inst $added {
    odb::dbInst_destroy $inst
  }
  $block setCoreArea [odb::new_Rect $x1 $y1 [expr {$x1 + $width}] [expr {$y1 + $height}]]
}
close $handle
TCL

DATABASE=$database WORK=$work CELLS=$cells MACROS=$macros \
  openroad -exit -no_init -no_splash -threads 2 "$work/plant.tcl" > "$work/plant.log" 2>&1 || {
  echo "could not plant the utilization faults"
  tail -5 "$work/plant.log"
  exit 1
}

# the four checks side by side
while read -r name target expected; do
  CHECK_DB=$work/$name.odb openroad -exit -no_init -no_splash -threads 1 "$check_script" > "$work/$name.log" 2>&1 &
done < "$work/cases.txt"
wait

wrong=0
echo "utilization band $lowest to $highest% on $database:"
while read -r name target expected; do
  result=$(grep -E "^(ok|FAIL) +utilization " "$work/$name.log" || echo "none  utilization  no result")
  echo "  $name (target $target%): $result"
  if { [ "$expected" = fail ] && [[ $result != FAIL* ]]; } || { [ "$expected" = pass ] && [[ $result != ok* ]]; }; then
    echo "  the check should $expected here"
    wrong=1
  fi
done < "$work/cases.txt"
exit $wrong
