#!/usr/bin/env bash
# The strict antenna and TM2.bR checks must flag the planted layouts and pass the clean ones
set -euo pipefail

work=${1:-build/tests/drc}
threads=${THREADS:-4}
rm -rf "$work/cases" "$work/antenna_strict" "$work/drc_recommended"
mkdir -p "$work"
"${PYTHON_EXE:-python3}" tests/cases/drc/make_cases.py "$work/cases" > /dev/null

# Expected flagged categories
above_metal1="Ant.b_Metal2 Ant.b_Metal3 Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2"
declare -A expected=(
  [antenna_strict/antenna_bad]="Ant.b_Metal1 $above_metal1"
  [antenna_strict/antenna_high]="$above_metal1"
  [drc_recommended/tm2_bad]="TM2.bR"
)

# A check counts as failing only when its summary names the flagged
# categories. Any other failure means it did not run, which fails the test.
mismatches=0
start=$SECONDS
for check in antenna_strict drc_recommended; do
  for layout in antenna_bad antenna_diode antenna_high tm2_bad tm2_good; do
    outdir=$work/$check/$layout
    mkdir -p "$outdir"
    case_start=$SECONDS
    status=0
    bash "flow/scripts/$check.sh" "$work/cases/$layout.gds" hopeite_chip "$outdir" "$threads" \
      > "$outdir.log" 2>&1 || status=$?
    result=$(sed -n 's/^result: //p' "$outdir"/*_summary.txt 2>/dev/null || true)
    if [ "$status" -eq 0 ] && [[ $result == pass* ]]; then
      found=pass
    elif [ "$status" -eq 1 ] && [[ $result == fail,* ]]; then
      found="fail (${result#fail, * markers in })"
    else
      found="error (status $status, see $outdir.log)"
    fi
    want=${expected[$check/$layout]:-}
    want=${want:+fail ($want)}
    want=${want:-pass}
    verdict=ok
    if [ "$found" != "$want" ]; then
      verdict=MISMATCH
      mismatches=$((mismatches + 1))
    fi
    printf '%-8s %-15s %-13s %3d s  expected %s, found %s\n' \
      "$verdict" "$check" "$layout" $((SECONDS - case_start)) "$want" "$found"
  done
done

echo "drc_checks_rejects: $mismatches mismatches in $((SECONDS - start)) s"
[ "$mismatches" -eq 0 ]
