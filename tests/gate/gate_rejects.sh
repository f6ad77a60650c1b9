#!/usr/bin/env bash
# The gate checks must reject netlists with planted faults, and the scan flush
# spoilt scan-chain descriptions: gate_rejects.sh NETLIST [SPARE_MAP]
set -uo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:-build/flow/6_final.v}
spare_map=${2:-}
work=${GATE_OUT:-build/gate}/rejects
mkdir -p "$work"
status=0
spare_args=()
if [ -n "$spare_map" ]; then
  spare_args=(--spare-map "$spare_map")
fi

# description of the good netlist, from which the spoilt ones are made
description=$work/scan_chains.tsv
if ! python3 tests/gate/scan_chains.py "$netlist" "${spare_args[@]}" --write "$description" > "$work/scan_chains.log" 2>&1; then
  tail -n 8 "$work/scan_chains.log"
  echo "no scan-chain description of $netlist"
  exit 1
fi

judge() {
  local result=$1 fault=$2 check=$3 pattern=$4
  if [ "$result" -eq 0 ]; then
    echo "$fault: $check passed a faulty input"
    status=1
  elif ! grep -q "$pattern" "$work/$fault.log"; then
    echo "$fault: $check failed without the expected report ($pattern)"
    tail -n 8 "$work/$fault.log"
    status=1
  else
    echo "$fault: $check rejects it"
    grep "$pattern" "$work/$fault.log" | head -n 3
  fi
}

# expect CHECK FAULT ARGS... : the check fails on the faulty netlist and
# prints the expected line
expect() {
  local check=$1 fault=$2 pattern=$3
  shift 3
  local bad=$work/$fault.v
  if ! python3 tests/gate/break_netlist.py "$netlist" "$bad" "$fault" "$@"; then
    echo "$fault: could not plant the fault"
    status=1
    return
  fi
  local inputs=("$bad")
  if [ "$check" = scan_flush ]; then
    inputs=("${spare_args[@]}" "$bad" "$description")
  fi
  GATE_OUT=$work/$fault bash tests/gate/$check.sh "${inputs[@]}" > "$work/$fault.log" 2>&1
  judge $? "$fault" "$check" "$pattern"
  rm -f "$bad"
}

# spoil FAULT PATTERN : the scan flush fails on the good netlist with a
# spoilt copy of its description and prints the expected line
spoil() {
  local fault=$1 pattern=$2
  local bad=$work/$fault.tsv
  rm -f "$bad"
  if [ "$fault" != missing ] && ! python3 tests/gate/spoil_description.py "$description" "$bad" "$fault"; then
    echo "$fault: could not spoil the description"
    status=1
    return
  fi
  GATE_OUT=$work/$fault bash tests/gate/scan_flush.sh "${spare_args[@]}" "$netlist" "$bad" > "$work/$fault.log" 2>&1
  judge $? "$fault" scan_flush "$pattern"
}

# Flops at the same place on chains 0 and 1 swap their scan inputs: the
# lengths stay, the chains cross.
expect scan_flush swap-scd "is driven by sg13g2_IOPadIn u_pad_scan_in_" --chain 0 --position 500

# One flop's scan enable tied low: the trace passes, the shifted data does not.
expect scan_flush tie-sce "^chain 2: .* [1-9][0-9]* mismatches" --chain 2 --position 1000

# Two neighbours on chain 1 swapped, one line cut short, and no file at all
spoil swap-flops "chain 1 position 700: description "
spoil short-line "flop has 9 fields, not 10"
spoil missing "no scan-chain description"

# With a spare map, a mapped spare flop stitched into chain 3, and an
# unmapped scan flop on no chain
if [ -n "$spare_map" ]; then
  expect scan_flush spliced "is on a scan chain" --chain 3 --position 300 --spare-map "$spare_map"
  expect scan_flush unmapped "scan flops are on no chain"
fi

# irq loses its register's D input, and sw_en its register's reset.
expect reset_x float-d "after release: .*irq x" --port irq
expect reset_x drop-reset "at reset, before a clock edge: .*sw_en x" --port sw_en

exit $status
