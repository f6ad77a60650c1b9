#!/usr/bin/env bash
# Recommended TopMetal2 wide-line spacing (TM2.bR) with the kit's DRC runner
set -euo pipefail

if [ $# -lt 3 ] || [ $# -gt 4 ]; then
  echo "usage: $0 GDS TOPCELL OUTDIR [THREADS]" >&2
  exit 2
fi

fail() {
  echo "drc_recommended: $*" >&2
  exit 2
}

[ -f "$1" ] || fail "no layout $1"
gds=$(realpath "$1")
topcell=$2
mkdir -p "$3"
outdir=$(realpath "$3")
threads=${4:-4}
scripts=$(dirname "$(realpath "$0")")
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc
rules=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json

command -v klayout >/dev/null || fail "klayout is not on PATH"
python=${PYTHON_EXE:-python3}
"$python" -c 'import klayout.db' 2>/dev/null || fail "$python has no klayout module"
for file in run_drc.py ihp-sg13g2.drc rule_decks/beol/5_25_topmetal2.drc rule_decks/sg13g2_tech_default.json; do
  [ -f "$kit/$file" ] || fail "missing $kit/$file"
done
[ -f "$rules" ] || fail "missing $rules"

# Stale results
runset=$outdir/runset
rundir=$outdir/run
summary=$outdir/tm2_summary.txt
rm -rf "$runset" "$rundir"
rm -f "$summary" "$outdir/run_drc.out"

# Runset copy
# The kit's TM2.bR separates TopMetal2 from its own wide part. With KLayout's
# default shielding a wide line then hides behind its own copy, and two wide
# lines are never measured against each other (only wide against narrow). We
# run a copy of the runset whose TM2.bR check is transparent.
mkdir -p "$runset"
cp -r "$kit/run_drc.py" "$kit/ihp-sg13g2.drc" "$kit/rule_decks" "$runset/"
table=$runset/rule_decks/beol/5_25_topmetal2.drc
sed -i 's/^\( *tm2_br_l = topmetal2_drw\.sep(.*\))$/\1, transparent)/' "$table"
found=$(grep -c 'tm2_br_l = topmetal2_drw\.sep(.*projection_limits(.*), transparent)$' "$table" || true)
[ "$found" -eq 1 ] || fail "TM2.bR check in $table not made transparent ($found matches)"
changed=$(diff "$kit/rule_decks/beol/5_25_topmetal2.drc" "$table" | grep -c '^>' || true)
[ "$changed" -eq 1 ] || fail "$table differs from the kit's in $changed lines, expected 1"

# Run
# run_drc.py exits 1 on a marker in any category as well as on a crash, so a
# status of 1 counts only with its own violation message.
command=("$python" "$runset/run_drc.py" --path="$gds" --topcell="$topcell" --table=topmetal2
         --run_dir="$rundir" --mp=1 --run_mode=deep --density_thr="$threads" --drc_json="$rules")
echo "drc_recommended: ${command[*]}"
status=0
"${command[@]}" > "$outdir/run_drc.out" 2>&1 || status=$?
if [ "$status" -ne 0 ] && ! { [ "$status" -eq 1 ] && grep -q 'Violations were detected' "$outdir/run_drc.out"; }; then
  tail -n 20 "$outdir/run_drc.out" >&2
  fail "run_drc.py failed with status $status, see $outdir/run_drc.out"
fi

# Proof of the rule
stem=$(basename "${gds%.*}")
report=$rundir/${stem}_${topcell}_topmetal2.lyrdb
log=$rundir/${stem}_${topcell}_topmetal2.log
[ -f "$report" ] || fail "no report $report"
grep -qF "script='$runset/ihp-sg13g2.drc'" "$report" || fail "$report was not written by the runset copy"
grep -q 'Executing rule TM2\.bR$' "$log" || fail "TM2.bR did not run, see $log"

# Markers
# TM2.a and TM2.b are listed but not judged, because sign-off judges them.
python3 "$scripts/drc_markers.py" "$report" --check '^TM2\.bR$' --require TM2.bR --summary "$summary"
