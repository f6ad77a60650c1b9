#!/usr/bin/env bash
# Four-state reset check: reset_x.sh NETLIST, or reset_x.sh --rtl
set -euo pipefail
cd "$(dirname "$0")/../.."

target=${1:-build/flow/6_final.v}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
kit=("$cells/sg13g2_udp.v" "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v"
     -y "$sram" -Y .v "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
     "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

if [ "$target" = "--rtl" ]; then
  work=${GATE_OUT:-build/gate}/reset_x_rtl
  mkdir -p "$work"
  # RTL list from design.json; a scratch run passes its own in RTL_FILES
  if [ -n "${RTL_FILES:-}" ]; then
    read -r -a design <<< "$RTL_FILES"
  else
    mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  fi

  # Icarus cannot elaborate some of the RTL's packed-array selects, so we
  # simulate the RTL as Yosys elaborates it, before any mapping.
  libs="read_liberty -lib $cells/../lib/sg13g2_stdcell_typ_1p20V_25C.lib"
  libs+="; read_liberty -lib $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
  for macro in $(grep -oh "RM_IHPSG13_\w*" "${design[@]}" | sort -u); do
    libs+="; read_liberty -lib $sram/../lib/${macro}_typ_1p20V_25C.lib"
  done
  if ! TMPDIR=/tmp yosys -q -l "$work/yosys.log" -p "$libs; read_slang --top hopeite_chip ${design[*]};
      hierarchy -top hopeite_chip; proc; opt_clean; bwmuxmap; write_verilog -noattr $work/hopeite_rtl.v" > /dev/null; then
    tail -n 20 "$work/yosys.log"
    echo "RESET X FAIL: Yosys cannot read the RTL"
    exit 1
  fi
  sources=("$work/hopeite_rtl.v" "$cells/sg13g2_stdcell.v")
else
  work=${GATE_OUT:-build/gate}/reset_x
  mkdir -p "$work"
  if [ ! -s "$target" ]; then
    echo "reset_x: no netlist at $target"
    echo "RESET X FAIL"
    exit 1
  fi
  python3 tests/gate/delay_models.py "$cells/sg13g2_stdcell.v" "$work/sg13g2_stdcell_delayed.v"
  sources=("$target" tests/gate/bondpad_70x70.v "$work/sg13g2_stdcell_delayed.v")
fi
rm -f "$work"/sim.log "$work"/build.log "$work"/*.vvp

start=$(date +%s)
if ! iverilog -g2012 -Wno-timescale -DFUNCTIONAL -s reset_x_tb -o "$work/reset_x.vvp" \
    tests/gate/reset_x_tb.sv "${sources[@]}" "${kit[@]}" > "$work/build.log" 2>&1; then
  grep -v "sorry: ifnone" "$work/build.log" | tail -n 20
  echo "RESET X FAIL: the bench does not build"
  exit 1
fi
built=$(date +%s)

set +e
timeout "${GATE_TIMEOUT:-600}" vvp -n "$work/reset_x.vvp" > "$work/sim.log" 2>&1
status=$?
set -e
finished=$(date +%s)
grep -v '\$finish called' "$work/sim.log" | tail -n 16
echo "build $((built - start)) s, simulation $((finished - built)) s"

if [ $status -ne 0 ]; then
  echo "RESET X FAIL: simulator exit $status"
  exit 1
fi
if [ "$(grep -E '^RESET X (PASS|FAIL)' "$work/sim.log" | tail -n 1)" != "RESET X PASS" ]; then
  exit 1
fi
