#!/usr/bin/env bash
# Antenna check that credits a driver or diode only from the metal level that joins it
set -euo pipefail

if [ $# -lt 3 ] || [ $# -gt 4 ]; then
  echo "usage: $0 GDS TOPCELL OUTDIR [THREADS]" >&2
  exit 2
fi

fail() {
  echo "antenna_strict: $*" >&2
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
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

command -v klayout >/dev/null || fail "klayout is not on PATH"
for file in antenna.drc sg13g2_tech_default.json; do
  [ -f "$decks/$file" ] || fail "missing $decks/$file"
done

# Stale results
deck=$outdir/antenna_strict.drc
report=$outdir/antenna.lyrdb
log=$outdir/antenna.log
summary=$outdir/antenna_summary.txt
rm -f "$deck" "$report" "$log" "$summary"

# Strict deck
# The kit deck flags a net as protected when a diode sits anywhere on it.
# Here has_diode is always 0, and each layer's ratio is zeroed only once a
# diode is on the net as connected up to that layer, so Ant.b applies below
# the level that joins the diode. The JSON lookup is pointed back at the kit
# because the deck locates it from its own folder.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$deck"

expect() {
  local file=$1 text=$2 wanted=$3 found
  found=$(grep -cF -- "$text" "$file" || true)
  [ "$found" -eq "$wanted" ] || fail "'$text' occurs $found times in $file, expected $wanted"
}
expect "$decks/antenna.drc" "area(d) > 0.16 ? 1 : 0" 1
expect "$deck" "area(d) > 0.16 ? 1 : 0" 0
expect "$deck" "put('has_diode', 0)" 1
expect "$decks/antenna.drc" "{ var =>" 1
expect "$deck" '{ "d" => diode, var =>' 1
expect "$decks/antenna.drc" 'area(#{var})' 1
expect "$deck" 'area(d) > 0.16 ? 0 : area(#{var}) / area' 1
expect "$decks/antenna.drc" "script_dir = File.expand_path(File.dirname(__FILE__))" 1
expect "$deck" "script_dir = File.expand_path" 0
expect "$deck" "script_dir = '$decks'" 1
changed=$(diff "$decks/antenna.drc" "$deck" | grep -c '^>' || true)
[ "$changed" -eq 4 ] || fail "derived deck differs from the kit's in $changed lines, expected 4"

# Run
# Every path is absolute because the deck writes a relative report path next
# to the input layout.
echo "antenna_strict: klayout -b -r $deck -rd input=$gds -rd topcell=$topcell -rd report=$report -rd threads=$threads -rd log=$log"
if ! klayout -b -r "$deck" -rd input="$gds" -rd topcell="$topcell" -rd report="$report" \
    -rd threads="$threads" -rd log="$log" > "$outdir/klayout.out" 2>&1; then
  tail -n 20 "$outdir/klayout.out" >&2
  fail "klayout failed, see $outdir/klayout.out"
fi

# Markers
# Ant.a comes first and Ant.i last in the deck, so both present means the
# whole deck ran.
python3 "$scripts/drc_markers.py" "$report" --check '^Ant\.' \
  --require Ant.a --require Ant.b_Metal1 --require Ant.b_TopMetal2 --require Ant.i \
  --summary "$summary"
