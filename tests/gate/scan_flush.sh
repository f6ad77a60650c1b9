#!/usr/bin/env bash
# Scan shift flush on a chip netlist:
# scan_flush.sh [--spare-map MAP] NETLIST DESCRIPTION [PLACE_LOG]
set -euo pipefail
cd "$(dirname "$0")/../.."

# the spares of the map stay off the chains and out of the flop count
spare_map=
if [ "${1:-}" = --spare-map ]; then
  spare_map=${2:?spare map}
  shift 2
fi
netlist=${1:-build/flow/6_final.v}
description=${2:-build/flow/reports/scan_chains.tsv}
place_log=${3:-}
work=${GATE_OUT:-build/gate}/scan_flush
mkdir -p "$work"
rm -f "$work"/*.log "$work"/*.vvp "$work"/chains.args

if [ ! -s "$netlist" ]; then
  echo "scan_flush: no netlist at $netlist"
  echo "SCAN FLUSH FAIL"
  exit 1
fi
if [ ! -s "$description" ]; then
  echo "scan_flush: no scan-chain description at $description"
  echo "SCAN FLUSH FAIL"
  exit 1
fi

# trace the chains and compare them with the description
trace_args=(--compare "$description" --plusargs "$work/chains.args")
if [ -n "$place_log" ]; then
  trace_args+=(--place-log "$place_log")
fi
if [ -n "$spare_map" ]; then
  trace_args+=(--spare-map "$spare_map")
fi
if ! python3 tests/gate/scan_chains.py "$netlist" "${trace_args[@]}" | tee "$work/chains.log"; then
  echo "SCAN FLUSH FAIL: the chains do not trace or do not match $description"
  exit 1
fi

# models, with a clock-to-output delay on the kit's flops
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
python3 tests/gate/delay_models.py "$cells/sg13g2_stdcell.v" "$work/sg13g2_stdcell_delayed.v"

start=$(date +%s)
if ! iverilog -g2012 -Wno-timescale -DFUNCTIONAL -s scan_flush_tb -o "$work/scan_flush.vvp" \
    tests/gate/scan_flush_tb.sv "$netlist" tests/gate/bondpad_70x70.v \
    "$work/sg13g2_stdcell_delayed.v" "$cells/sg13g2_udp.v" \
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v" \
    -y "$sram" -Y .v "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$work/build.log" 2>&1; then
  grep -v "sorry: ifnone" "$work/build.log" | tail -n 20
  echo "SCAN FLUSH FAIL: the bench does not build"
  exit 1
fi
built=$(date +%s)

set +e
timeout "${GATE_TIMEOUT:-600}" vvp -n "$work/scan_flush.vvp" $(cat "$work/chains.args") > "$work/sim.log" 2>&1
status=$?
set -e
finished=$(date +%s)
grep -v '\$finish called' "$work/sim.log" | tail -n 16
echo "build $((built - start)) s, simulation $((finished - built)) s"

if [ $status -ne 0 ]; then
  echo "SCAN FLUSH FAIL: simulator exit $status"
  exit 1
fi
if [ "$(grep -E '^SCAN FLUSH (PASS|FAIL)' "$work/sim.log" | tail -n 1)" != "SCAN FLUSH PASS" ]; then
  exit 1
fi
