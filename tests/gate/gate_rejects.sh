#!/usr/bin/env bash
# The gate checks must reject netlists with planted faults: gate_rejects.sh NETLIST
set -uo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:-build/flow/6_final.v}
work=${GATE_OUT:-build/gate}/rejects
mkdir -p "$work"
status=0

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
  GATE_OUT=$work/$fault bash tests/gate/$check.sh "$bad" > "$work/$fault.log" 2>&1
  local result=$?
  if [ $result -eq 0 ]; then
    echo "$fault: $check passed a faulty netlist"
    status=1
  elif ! grep -q "$pattern" "$work/$fault.log"; then
    echo "$fault: $check failed without the expected report ($pattern)"
    tail -n 8 "$work/$fault.log"
    status=1
  else
    echo "$fault: $check rejects it"
    grep "$pattern" "$work/$fault.log" | head -n 3
  fi
  rm -f "$bad"
}

# Flops at the same place on chains 0 and 1 swap their scan inputs: the
# lengths stay, the chains cross.
expect scan_flush swap-scd "is driven by sg13g2_IOPadIn u_pad_scan_in_" --chain 0 --position 500

# One flop's scan enable tied low: the trace passes, the shifted data does not.
expect scan_flush tie-sce "^chain 2: .* [1-9][0-9]* mismatches" --chain 2 --position 1000

# irq loses its register's D input, and sw_en its register's reset.
expect reset_x float-d "after release: .*irq x" --port irq
expect reset_x drop-reset "at reset, before a clock edge: .*sw_en x" --port sw_en

exit $status
