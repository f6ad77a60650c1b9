#!/usr/bin/env bash
# Timing ECO on the routed release 1.2 database
set -euo pipefail
: "${FLOW_DIR:?}" "${OPENROAD:?}" "${OPENROAD_PYTHON:?}"

mkdir -p "$FLOW_DIR/reports"
start=$SECONDS
step=$SECONDS
stamp() {
  echo "eco: $1 in $(( SECONDS - step )) s, $(( (SECONDS - start) / 60 )) min $(( (SECONDS - start) % 60 )) s in all"
  step=$SECONDS
}

# Setup and slew at slow, then hold with both corners loaded on the slow
# session's result; each corner is extracted in a session of its own
fix() {
  local step=$1 input=$2 output=$3
  shift 3
  for corner in "$@"; do
    ECO_STEP=extract ECO_CORNER=$corner ECO_IN=$input ECO_OUT=$output $OPENROAD flow/scripts/b/eco_fix.tcl
  done
  ECO_STEP=$step ECO_CORNER=$1 ECO_IN=$input ECO_OUT=$output $OPENROAD flow/scripts/b/eco_fix.tcl
  for corner in "$@"; do
    rm -f "$FLOW_DIR/${output}_$corner.spef"
  done
}
fix setup 5_2_route 5_3_fix_slow slow
fix hold 5_3_fix_slow 5_3_fix slow fast
stamp "fixes"

# New and resized cells onto filler sites with no Metal2 over them
$OPENROAD_PYTHON flow/scripts/b/eco_place.py --start "$FLOW_DIR/5_2_route.odb" --fixed "$FLOW_DIR/5_3_fix.odb" \
  --out-dir "$FLOW_DIR"
stamp "placement"

# One routing round for every changed net, with every other wire held
if [ -s "$FLOW_DIR/eco_nets.txt" ]; then
  $OPENROAD_PYTHON flow/scripts/eco_route.py --def "$FLOW_DIR/5_3_patch.def" --nets "$FLOW_DIR/eco_nets.txt" \
    --out "$FLOW_DIR/5_3_eco.def" --work "$FLOW_DIR/route" --threads "$NUM_CORES" --iterations 20 \
    --lef $TECH_LEF $SC_LEF $ADDITIONAL_LEFS
  stamp "routing"
  $OPENROAD_PYTHON flow/scripts/b/eco_splice.py --db "$FLOW_DIR/5_3_patch.odb" --def "$FLOW_DIR/route/scratch.def" \
    --nets "$FLOW_DIR/eco_nets.txt" --out "$FLOW_DIR/5_3_eco.odb"
  stamp "splice"

  # Diodes for the ECO's nets over the antenna rule, up to three rounds:
  # placed, like the ECO's cells, on sites free of Metal2, and their nets
  # routed once more with every other wire held. In release 1.2's run 4 one
  # round took 28 nets to 1.
  : > "$FLOW_DIR/eco_diode_nets.txt"
  for round in 1 2 3; do
    ECO_DB=$FLOW_DIR/5_3_eco.odb ECO_OUT=$FLOW_DIR/5_3_diodes.odb ECO_REPORT=$FLOW_DIR/reports/5_3_eco_antennas_$round.rpt \
      $OPENROAD flow/scripts/b/eco_diodes.tcl
    if ! grep -q "^Net:" "$FLOW_DIR/reports/5_3_eco_antennas_$round.rpt"; then
      break
    fi
    rm -rf "$FLOW_DIR/diodes" && mkdir -p "$FLOW_DIR/diodes"
    $OPENROAD_PYTHON flow/scripts/b/eco_place.py --start "$FLOW_DIR/5_3_eco.odb" --fixed "$FLOW_DIR/5_3_diodes.odb" \
      --out-dir "$FLOW_DIR/diodes"
    $OPENROAD_PYTHON flow/scripts/eco_route.py --def "$FLOW_DIR/diodes/5_3_patch.def" --nets "$FLOW_DIR/diodes/eco_nets.txt" \
      --out "$FLOW_DIR/diodes/5_3_eco.def" --work "$FLOW_DIR/diodes/route" --threads "$NUM_CORES" --iterations 20 \
      --lef $TECH_LEF $SC_LEF $ADDITIONAL_LEFS
    $OPENROAD_PYTHON flow/scripts/b/eco_splice.py --db "$FLOW_DIR/diodes/5_3_patch.odb" \
      --def "$FLOW_DIR/diodes/route/scratch.def" --nets "$FLOW_DIR/diodes/eco_nets.txt" --out "$FLOW_DIR/5_3_eco.odb"
    sort -u "$FLOW_DIR/eco_diode_nets.txt" "$FLOW_DIR/diodes/eco_nets.txt" > "$FLOW_DIR/eco_diode_nets.tmp"
    mv "$FLOW_DIR/eco_diode_nets.tmp" "$FLOW_DIR/eco_diode_nets.txt"
    stamp "diodes, round $round, on $(grep -c . "$FLOW_DIR/diodes/eco_nets.txt") nets"
  done

  # The router's check on the spliced database. The nets of a marker that
  # touches an ECO net are routed once more, up to twice; the scratch
  # session misjudges the ends of held wires, so only this check counts.
  # The held nets routed so are listed in eco_cleanup_nets.txt.
  : > "$FLOW_DIR/eco_cleanup_nets.txt"
  for pass in 1 2 3; do
    status=0
    $OPENROAD_PYTHON flow/scripts/eco_drc.py --db "$FLOW_DIR/5_3_eco.odb" \
      --nets "$FLOW_DIR/eco_nets.txt" "$FLOW_DIR/eco_cleanup_nets.txt" "$FLOW_DIR/eco_diode_nets.txt" \
      --report "$FLOW_DIR/reports/5_3_eco_drc.rpt" || status=$?
    stamp "router's check, pass $pass"
    if [ "$status" -eq 0 ] || [ "$pass" -eq 3 ]; then
      break
    fi
    python3 flow/scripts/b/eco_marker_nets.py --report "$FLOW_DIR/reports/5_3_eco_drc.rpt" \
      --nets "$FLOW_DIR/eco_nets.txt" "$FLOW_DIR/eco_cleanup_nets.txt" "$FLOW_DIR/eco_diode_nets.txt" \
      --out "$FLOW_DIR/eco_marker_nets.txt"
    sort -u "$FLOW_DIR/eco_cleanup_nets.txt" <(grep -vxF -f "$FLOW_DIR/eco_nets.txt" "$FLOW_DIR/eco_marker_nets.txt") \
      > "$FLOW_DIR/eco_cleanup_nets.tmp" && mv "$FLOW_DIR/eco_cleanup_nets.tmp" "$FLOW_DIR/eco_cleanup_nets.txt"
    cp "$FLOW_DIR/5_3_eco.odb" "$FLOW_DIR/5_3_eco_pass$pass.odb"
    ECO_DB=$FLOW_DIR/5_3_eco_pass$pass.odb ECO_DEF=$FLOW_DIR/5_3_eco_pass$pass.def \
      $OPENROAD flow/scripts/b/eco_def.tcl
    $OPENROAD_PYTHON flow/scripts/eco_route.py --def "$FLOW_DIR/5_3_eco_pass$pass.def" \
      --nets "$FLOW_DIR/eco_marker_nets.txt" --out "$FLOW_DIR/5_3_eco_pass$pass.routed.def" \
      --work "$FLOW_DIR/route_pass$pass" --threads "$NUM_CORES" --iterations 20 \
      --lef $TECH_LEF $SC_LEF $ADDITIONAL_LEFS
    $OPENROAD_PYTHON flow/scripts/b/eco_splice.py --db "$FLOW_DIR/5_3_eco_pass$pass.odb" \
      --def "$FLOW_DIR/route_pass$pass/scratch.def" --nets "$FLOW_DIR/eco_marker_nets.txt" --out "$FLOW_DIR/5_3_eco.odb"
    stamp "clean-up route of $(wc -l < "$FLOW_DIR/eco_marker_nets.txt") nets"
  done
  if [ "$status" -ne 0 ]; then
    echo "eco: router markers remain on the ECO's nets" >&2
    exit 1
  fi
  ECO_FLOW=$FLOW_DIR $OPENROAD flow/scripts/eco_antenna.tcl
  stamp "antenna check"
else
  cp "$FLOW_DIR/5_3_patch.odb" "$FLOW_DIR/5_3_eco.odb"
fi

# Every mode at every sign-off corner on the new extraction
python3 flow/scripts/eco_final.py --db 5_3_eco --jobs 4
stamp "final check"
