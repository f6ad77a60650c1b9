#!/bin/bash
# Workload run of the chip bench at every correlator lane count
set -u
cd "$(dirname "$0")/.."

# patched sources (rtl/, tb/, model/), by default the copy of make r2-src
sources=${1:-build/r2/src}
design=${DESIGN:-r2/design.json}
config=${CONFIG:-signoff/hopeite-r2.toml}
lanes_list=${LANES_LIST:-4 5 6 7 8 9 10}
jobs=${JOBS:-4}
out=${LANES_DIR:-build/lanes}
budget=$(python3 -c 'import tomllib; print(next(goal["max"] for goal in tomllib.load(open("signoff/hopeite.limits.toml", "rb"))["goal"] if goal["figure"] == "bench_fiber_cycles"))')

if [ ! -f "$sources/rtl/hopeite_core.sv" ]; then
  echo "no patched sources in $sources (make r2-src)"
  exit 1
fi

# one copy a count
#
# The configuration and the design file name the patched sources by their
# build folder. Every path into rtl/, tb/ or model/ is pointed at the copy's
# src/ instead, so the run reads the sources given here and no other.
prepare() {
  local lanes=$1
  local copy=$out/$lanes
  rm -rf "$copy"
  mkdir -p "$copy/signoff" "$copy/$(dirname "$design")"
  cp -r "$sources" "$copy/src"
  cp -r tests doc "$copy/"
  cp signoff/hopeite.common.toml signoff/hopeite.limits.toml "$copy/signoff/"
  python3 - "$design" "$config" "$copy" <<'PY' || return 1
import json, re, sys
design, config, copy = sys.argv[1:]
into_copy = lambda text: re.sub(r'(^|")(?:[^"\s]*/)?(rtl|tb|model)/', r'\1src/\2/', text)

data = json.load(open(design))
data["files"] = [into_copy(path) for path in data["files"]]
data["bench"]["files"] = [into_copy(path) for path in data["bench"]["files"]]
data["bench"]["plusargs"] = ["+test=workload"]
data["model"] = into_copy(data["model"])
json.dump(data, open(f"{copy}/{design}", "w"), indent=2)

text = open(config).read()
open(f"{copy}/{config}", "w").write(into_copy(text))
PY
  sed -i "s/parameter int LANES = [0-9]*/parameter int LANES = $lanes/" "$copy/src/rtl/hopeite_core.sv"
  grep -q "parameter int LANES = $lanes\b" "$copy/src/rtl/hopeite_core.sv"
}

# bench run and its figure
measure() {
  local lanes=$1
  local copy=$out/$lanes
  if ! prepare "$lanes" > "$out/$lanes.log" 2>&1; then
    echo "LANES=$lanes: could not make the copy, see $out/$lanes.log"
    return 1
  fi
  (cd "$copy" && signoff run "$config" --only bench -j 1 --out build/bench > bench.log 2>&1)
  local run_log figure cause
  run_log=$(cat "$copy"/build/bench/bench/run.*workload*.log 2>/dev/null)
  figure=$(echo "$run_log" | grep -m 1 "^FIGURE fiber_cycles [0-9]" | awk '{print $3}')
  cause=$(echo "$run_log" | grep -m 1 "^BENCH FAIL" | cut -c 1-120)
  if grep -q "^PASS  bench" "$copy/bench.log" && [ -n "$figure" ]; then
    echo "LANES=$lanes: FIGURE fiber_cycles $figure"
  elif [ -n "$figure" ]; then
    echo "LANES=$lanes: FIGURE fiber_cycles $figure, but the workload run failed (${cause:-see $copy/bench.log})"
    return 1
  else
    echo "LANES=$lanes: workload run failed (${cause:-see $copy/bench.log})"
    return 1
  fi
}

mkdir -p "$out"
echo "sources $sources, $(git rev-parse --short HEAD)$(git status --porcelain -- r2 r21 eco rtl tb model | grep -q . && echo ' with local changes')"
rm -f "$out"/*.result
running=0
for lanes in $lanes_list; do
  measure "$lanes" > "$out/$lanes.result" &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# results in lane order, with the budget
status=0
for lanes in $lanes_list; do
  line=$(cat "$out/$lanes.result")
  figure=$(echo "$line" | grep -o "fiber_cycles [0-9]*" | awk '{print $2}')
  if [ -n "$figure" ] && [ "$figure" -gt "$budget" ]; then
    line="$line, over the budget of $budget"
  fi
  echo "$line"
  if ! echo "$line" | grep -q "^LANES=$lanes: FIGURE fiber_cycles [0-9]*$"; then
    status=1
  fi
done
exit $status
