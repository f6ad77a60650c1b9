#!/usr/bin/env bash
# The layout check must reject a routed database with planted faults
set -euo pipefail

database=${1:-build/flow/6_final.odb}
check_script=${CHECK_SCRIPT:-flow/scripts/check_floorplan.tcl}
work=${FLOW_DIR:-build/flow}/check_layout_rejects
mkdir -p "$work"
rm -f "$work/bad.odb" "$work/planted.txt" "$work/allowed.txt" "$work/grt.log"

cat > "$work/plant.tcl" <<'TCL'
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set work $::env(WORK)
set planted [open $work/planted.txt w]

proc plain {name} {
  regexp {^[A-Za-z0-9_/]+$} $name
}

# a path on one layer, added to whatever wires the net already has
proc add_path {net layer x1 y1 x2 y2} {
  set encoder [odb::dbWireEncoder]
  if {[$net getWire] eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append [$net getWire]
  }
  $encoder newPath $layer ROUTED
  $encoder addPoint $x1 $y1
  $encoder addPoint $x2 $y2
  $encoder end
}

# Wide Metal3 wire of a signal net in the northeast square
set net [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
set side [expr {[$core dx] / 8}]
set x [expr {[$core xMax] - $side / 2}]
set y [expr {[$core yMax] - $side / 2}]
set swire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $swire [$tech findLayer Metal3] [expr {$x - 20000}] [expr {$y - 2500}] [expr {$x + 20000}] [expr {$y + 2500}] STRIPE
puts $planted "square_wires [$net getName]"

# Signal wire on TopMetal1, near the middle of the core
set net [[[$block findInst u_pad_sweep_trig] findITerm p2c] getNet]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
add_path $net [$tech findLayer TopMetal1] $x $y [expr {$x + 50000}] $y
puts $planted "signal_layers [$net getName]"

# Trunk nets: one loses the rule, one is named in a GRT-0273 line, one gets
# a Metal2 wire at the minimum width east of its driver, and one a taper one
# Metal2 pitch longer than the 2.4 um allowed. The last keeps a taper of
# exactly 2.4 um, which must pass.
set trunks {}
foreach net [$block getNets] {
  set ndr [$net getNonDefaultRule]
  if {$ndr ne "NULL" && [$ndr getName] eq "clock_trunk" && [plain [$net getName]]} {
    lappend trunks $net
  }
}
lassign [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trunks] stripped dropped narrow beyond within
$stripped setNonDefaultRule NULL
puts $planted "trunk_rule [$stripped getName]"
set log [open $work/grt.log w]
puts $log "\[WARNING GRT-0273\] Disabled NDR (to reduce congestion) for net: [$dropped getName]"
close $log
puts $planted "trunk_rule [$dropped getName]"
set box [[[$narrow getFirstOutput] getInst] getBBox]
add_path $narrow [$tech findLayer Metal2] [$box xMax] [$box yMin] [expr {[$box xMax] + 10000}] [$box yMin]
puts $planted "trunk_width [$narrow getName]"

proc taper_from_driver {net length} {
  set box [[$net getFirstOutput] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  add_path $net [$::tech findLayer Metal2] $x [$box yMax] $x [expr {[$box yMax] + $length}]
}
taper_from_driver $beyond 2880
puts $planted "trunk_width [$beyond getName]"
taper_from_driver $within 2400
set allowed [open $work/allowed.txt w]
puts $allowed "trunk_width [$within getName]"
close $allowed

# No core supply pad at vdd_n1
odb::dbInst_destroy [$block findInst u_pad_vdd_n1]
puts $planted "core_pads_vdd vdd_n1"

# A flop fed by another flop of its chain gets its clock through an
# inverter, so it takes the falling edge behind rising-edge flops
foreach flop [$block getInsts] {
  if {[[$flop getMaster] findMTerm SCD] eq "NULL" || [string match u_core/u_clocks/* [$flop getName]]} {
    continue
  }
  set source [[[$flop findITerm SCD] getNet] getFirstOutput]
  while {$source ne "NULL" && [regexp {^sg13g2_(buf|dlygate)} [[[$source getInst] getMaster] getName]]} {
    set source [[[[$source getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$source ne "NULL" && [[[$source getInst] getMaster] findMTerm SCD] ne "NULL"} {
    break
  }
}
set clock [[$flop findITerm CLK] getNet]
set inverted [odb::dbNet_create $block planted_clock_n]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] planted_clock_inverter]
lassign [$flop getLocation] x y
$inverter setLocation $x $y
$inverter setPlacementStatus PLACED
[$inverter findITerm A] connect $clock
[$inverter findITerm Y] connect $inverted
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $inverted
add_path $inverted [$tech findLayer Metal2] $x $y [expr {$x + 2000}] $y
puts $planted "scan_edges [$flop getName]"

close $planted
write_db $work/bad.odb
TCL

GOOD_DB=$database WORK=$work openroad -exit -no_init -no_splash -threads 2 "$work/plant.tcl" > "$work/plant.log" 2>&1 || {
  echo "could not plant the faults"
  tail -5 "$work/plant.log"
  exit 1
}
if [ ! -s "$work/bad.odb" ] || [ "$(wc -l < "$work/planted.txt")" -ne 8 ] || [ ! -s "$work/allowed.txt" ]; then
  echo "could not plant the faults"
  exit 1
fi

set +e
CHECK_DB=$work/bad.odb CHECK_GRT_LOG=$work/grt.log openroad -exit -no_init -no_splash -threads 2 "$check_script" \
  > "$work/check.log" 2>&1
status=$?
set -e

if [ $status -eq 0 ]; then
  echo "layout check passed a database with planted faults"
  exit 1
fi
missed=0
while read -r rule name; do
  # the rule must fail and name the net, on its line or on its full list
  if ! grep -q "^FAIL $rule " "$work/check.log" || ! grep -E "^(FAIL|list) +$rule " "$work/check.log" | grep -qwF "$name"; then
    echo "layout check did not report the planted fault: $rule $name"
    missed=1
  fi
done < "$work/planted.txt"
while read -r rule name; do
  if grep -E "^(FAIL|list) +$rule " "$work/check.log" | grep -qwF "$name"; then
    echo "layout check reported a taper within the allowed length: $rule $name"
    missed=1
  fi
done < "$work/allowed.txt"
if [ $missed -ne 0 ]; then
  grep "^FAIL\|Error" "$work/check.log"
  exit 1
fi
echo "layout check rejects the planted faults:"
grep "^FAIL" "$work/check.log"

# utilization band of the final database
bash tests/check_utilization_rejects.sh "$database"
