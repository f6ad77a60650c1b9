#!/bin/bash
# The pin diode check must pass a database and fail it with one planted fault of each kind
set -euo pipefail

db=${1:?usage: pin_diodes_rejects.sh DATABASE OUTDIR}
out=${2:?usage: pin_diodes_rejects.sh DATABASE OUTDIR}
mkdir -p "$out"
openroad_cmd=(openroad -exit -no_init -no_splash -threads 4)
status=0

for fault in none memory pad gate; do
  log=$out/$fault.log
  if PIN_DIODE_DB=$db PIN_DIODE_REPORT=$out/$fault.txt PIN_DIODE_FAULT=${fault/none/} \
      "${openroad_cmd[@]}" flow/scripts/check_pin_diodes.tcl > "$log" 2>&1 \
      && grep -q "targets served" "$log"; then
    found=pass
  else
    found=fail
  fi
  expected=fail
  [ "$fault" = none ] && expected=pass
  echo "$fault: expected $expected, found $found ($(grep -h 'targets without' "$out/$fault.txt" 2>/dev/null || echo 'no report'))"
  [ "$found" = "$expected" ] || status=1
done
exit $status
