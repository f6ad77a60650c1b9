#!/usr/bin/env bash
# The layout check with a spare map must reject a spare stitched into a
# chain and an unmapped flop left off every chain, each in a copy of its
# own, and with the macro table a macro one site off:
# check_spares_rejects.sh DATABASE SPARE_MAP [MACRO_TABLE]
set -euo pipefail

database=${1:?database}
spare_map=${2:?spare map}
macro_table=${3:-}
check_script=${CHECK_SCRIPT:-flow/scripts/check_floorplan.tcl}
work=${FLOW_DIR:-build/flow}/check_spares_rejects
mkdir -p "$work"
rm -f "$work"/*.odb "$work"/*.log "$work"/planted_*.txt

for file in "$database" "$spare_map" ${macro_table:+"$macro_table"}; do
  if [ ! -s "$file" ]; then
    echo "no $file"
    exit 1
  fi
done

cat > "$work/plant.tcl" <<'TCL'
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set work $::env(WORK)

# mapped spares by cell
set handle [open $::env(SPARE_MAP)]
set mapped {}
foreach line [lrange [split [string trim [read $handle]] "\n"] 1 end] {
  lassign [split $line "\t"] name cell
  dict lappend mapped $cell $name
}
close $handle

# one site east; a fixed cell keeps its place (ODB-0359), so it is
# released for the move
proc shift {inst} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 480}] $y
  $inst setPlacementStatus $status
}

# Stitched spare: the first mapped spare flop goes into a chain between a
# flop and the next, with its scan enable on the chains' net. A mapped
# spare nand and a macro move one site each.
if {$::env(FAULT) eq "stitched"} {
  foreach next [$block getInsts] {
    if {[[$next getMaster] findMTerm SCD] eq "NULL" || [string match spare_* [$next getName]]} {
      continue
    }
    set source [[[$next findITerm SCD] getNet] getFirstOutput]
    if {$source ne "NULL" && [[[$source getInst] getMaster] findMTerm SCD] ne "NULL"} {
      break
    }
  }
  set spare [$block findInst [lindex [dict get $mapped sg13g2_sdfrbpq_1] 0]]
  set chain_net [[$next findITerm SCD] getNet]
  set scan_en [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
  foreach {pin net} [list SCD $chain_net SCE $scan_en] {
    set iterm [$spare findITerm $pin]
    # a held net keeps its pins (ODB-0372)
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
  }
  set spare_q [odb::dbNet_create $block planted_spare_q]
  [$spare findITerm Q] connect $spare_q
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect $spare_q
  set planted [open $work/planted_stitched.txt w]
  puts $planted "scan_chains -"
  puts $planted "spare_chains [$spare getName]"
  puts $planted "spare_ties [$spare getName]/SCD"
  puts $planted "spare_outputs [$spare getName]/Q"

  set moved [$block findInst [lindex [dict get $mapped sg13g2_nand2_1] 0]]
  shift $moved
  puts $planted "spare_map [$moved getName]"

  if {$::env(MACRO_TABLE) ne ""} {
    set macro [$block findInst u_core/u_twid/u_sram]
    shift $macro
    puts $planted "macro_table [$macro getName]"
  }
  close $planted
}

# Unmapped flop: a scan flop named as a spare, on a spare's place, on no
# chain and in no map
if {$::env(FAULT) eq "unmapped"} {
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbpq_1] spare_planted_flop]
  $flop setLocation {*}[[$block findInst [lindex [dict get $mapped sg13g2_sdfrbpq_1] 0]] getLocation]
  $flop setPlacementStatus FIRM
  set planted [open $work/planted_unmapped.txt w]
  puts $planted "scan_chains -"
  puts $planted "spare_map [$flop getName]"
  close $planted
}
write_db $work/$::env(FAULT).odb
TCL

for fault in stitched unmapped; do
  FAULT=$fault GOOD_DB=$database SPARE_MAP=$spare_map MACRO_TABLE=$macro_table WORK=$work \
    openroad -exit -no_init -no_splash -threads 2 "$work/plant.tcl" > "$work/plant_$fault.log" 2>&1 || {
    echo "could not plant the $fault fault"
    tail -5 "$work/plant_$fault.log"
    exit 1
  }
  if [ ! -s "$work/$fault.odb" ] || [ ! -s "$work/planted_$fault.txt" ]; then
    echo "could not plant the $fault fault"
    exit 1
  fi
done

check() {
  local name=$1 db=$2
  set +e
  env CHECK_DB="$db" SPARE_MAP="$spare_map" ${macro_table:+MACRO_TABLE="$macro_table"} \
    openroad -exit -no_init -no_splash -threads 2 "$check_script" > "$work/$name.log" 2>&1
  local status=$?
  set -e
  if ! grep -q "^floorplan check:" "$work/$name.log"; then
    echo "the layout check did not finish on the $name database"
    tail -5 "$work/$name.log"
    return 2
  fi
  return $status
}

# The rules under test hold on the database as it is; others (routing, on
# a final database without its log) may fail there and are left to their
# own tests
rules='scan_chains|spare_[a-z]+|macro_table'
status=0
check good "$database" || [ $? -eq 1 ] || exit 1
if grep -E "^FAIL ($rules) " "$work/good.log"; then
  echo "the layout check fails the spare rules on the database as it is"
  exit 1
fi

for fault in stitched unmapped; do
  if check "$fault" "$work/$fault.odb"; then
    echo "layout check passed the $fault database"
    status=1
    continue
  elif [ $? -ne 1 ]; then
    exit 1
  fi
  missed=0
  while read -r rule name; do
    # the rule must fail and name the planted item, on its line or its list
    if ! grep -q "^FAIL $rule " "$work/$fault.log" \
        || { [ "$name" != - ] && ! grep -E "^(FAIL|list) +$rule " "$work/$fault.log" | grep -qF "$name"; }; then
      echo "$fault: the layout check did not report $rule $name"
      missed=1
    fi
  done < "$work/planted_$fault.txt"
  if [ $missed -ne 0 ]; then
    status=1
    continue
  fi
  echo "$fault: the layout check rejects it:"
  grep -E "^FAIL ($rules) " "$work/$fault.log" | cut -c1-200
done
exit $status
