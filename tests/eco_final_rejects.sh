#!/usr/bin/env bash
# The ECO's final check (flow/scripts/eco_final.py) must sort planted report
# sets as the stage needs them: clean passes (0), a hold miss at the fast
# or typical corner asks for a fast hold pass (3), and a setup miss, a hold
# miss at the slow corner, a missing report or an unparsed line fail (1).
# The report lines are written here in the form of flow/scripts/timing.tcl.
set -uo pipefail
cd "$(dirname "$0")/.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# write a full set, then apply one change: "mode corner setup hold" or a raw action
make_set() {
  local dir=$work/$1
  mkdir -p "$dir/reports"
  for mode in func bist shift capture; do
    for corner in slow typical fast; do
      printf '%-8s  %-4s setup %8.3f %10.2f  hold %8.3f %10.2f\n' $mode $corner 0.240 0 0.025 0 \
        > "$dir/reports/db_${mode}_${corner}.txt"
    done
  done
  echo "$dir"
}

failed=0
expect() {
  local name=$1 want=$2 dir=$3
  python3 flow/scripts/eco_final.py --db db --flow-dir "$dir" --read-only > "$dir/out.txt"
  local got=$?
  if [ "$got" -eq "$want" ]; then
    echo "eco_final: $name gives $got as expected"
  else
    echo "eco_final: $name gives $got, expected $want"
    cat "$dir/out.txt"
    failed=1
  fi
}

dir=$(make_set clean); expect "a clean set" 0 "$dir"

dir=$(make_set fast_hold)
printf '%-8s  %-4s setup %8.3f %10.2f  hold %8.3f %10.2f\n' shift fast 5.689 0 -0.147 -0.64 > "$dir/reports/db_shift_fast.txt"
expect "shift hold -0.147 ns at fast" 3 "$dir"

dir=$(make_set typical_hold)
printf '%-8s  %-4s setup %8.3f %10.2f  hold %8.3f %10.2f\n' func typical 3.559 0 -0.001 -0.00 > "$dir/reports/db_func_typical.txt"
expect "func hold -0.001 ns at typical" 3 "$dir"

dir=$(make_set slow_hold)
printf '%-8s  %-4s setup %8.3f %10.2f  hold %8.3f %10.2f\n' capture slow 0.241 0 -0.010 -0.02 > "$dir/reports/db_capture_slow.txt"
expect "capture hold -0.010 ns at slow" 1 "$dir"

dir=$(make_set slow_setup)
printf '%-8s  %-4s setup %8.3f %10.2f  hold %8.3f %10.2f\n' bist slow -0.005 -0.01 0.137 0 > "$dir/reports/db_bist_slow.txt"
expect "bist setup -0.005 ns at slow" 1 "$dir"

dir=$(make_set fast_setup_and_hold)
printf '%-8s  %-4s setup %8.3f %10.2f  hold %8.3f %10.2f\n' func fast -0.100 -0.10 -0.100 -0.10 > "$dir/reports/db_func_fast.txt"
expect "func setup and hold missed at fast" 1 "$dir"

dir=$(make_set missing); rm "$dir/reports/db_capture_fast.txt"
expect "a missing report" 1 "$dir"

dir=$(make_set unparsed); echo "shift     fast setup    INF" > "$dir/reports/db_shift_fast.txt"
expect "an unparsed line" 1 "$dir"

dir=$(make_set wrong_mode)
printf '%-8s  %-4s setup %8.3f %10.2f  hold %8.3f %10.2f\n' func fast 5.0 0 0.1 0 > "$dir/reports/db_shift_fast.txt"
expect "a report of another mode" 1 "$dir"

dir=$(make_set unconstrained)
printf '%-8s  %-4s setup %8.3f %10.2f  hold %8.3f %10.2f\n' bist typical 1e30 0 1e30 0 > "$dir/reports/db_bist_typical.txt"
expect "a mode with no constrained path" 1 "$dir"

exit $failed
