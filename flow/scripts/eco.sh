#!/usr/bin/env bash
# The ECO stage on the routed database: hold at the fast corner, then slow
# passes until one reads its own routing clean, then the final check of
# every mode at every sign-off corner (eco_final.py). A hold miss that only
# the final check sees gets a fast hold pass, and the slow passes then check
# that pass's routing again, so that no hold buffer costs setup unseen. The
# stage ends only on a clean final check; three rounds at most.
#
# Each pass is two sessions of eco.tcl (extraction, then repair and
# routing), each corner in sessions of its own. Databases:
#   round 1:  5_3_hold_fast, 5_3_slow_1 ... 5_3_slow_5
#   round N:  5_3_hold_fast_rN, 5_3_slow_rN_1 ... 5_3_slow_rN_5
# The database that passes the final check is copied to 5_3_eco.odb.
set -euo pipefail
: "${FLOW_DIR:?}" "${OPENROAD:?}" "${PYTHON:?}"

eco_pass() {
  ECO_STEP=extract $OPENROAD flow/scripts/eco.tcl
  ECO_STEP=repair $OPENROAD flow/scripts/eco.tcl
}

# slow passes on $ECO_IN, named $1_1 to $1_5; $2 is the first pass that
# reads its input before it repairs (1: every pass checks first). A pass
# that finds its input clean copies it and writes a .clean mark; the fifth
# repairs nothing and fails the stage if its input is not clean.
slow_passes() {
  local prefix=$1 first_check=$2 pass
  export ECO_CORNER=slow
  for pass in 1 2 3 4 5; do
    export ECO_OUT=${prefix}_$pass ECO_CHECK=$((pass >= first_check)) ECO_FINAL=$((pass == 5))
    eco_pass
    export ECO_IN=$ECO_OUT
    if [ -f "$FLOW_DIR/$ECO_OUT.clean" ]; then
      return 0
    fi
  done
  return 1
}

fast_pass() {
  export ECO_CORNER=fast ECO_OUT=$1 ECO_CHECK=0 ECO_FINAL=0
  eco_pass
  export ECO_IN=$ECO_OUT
}

rm -f "$FLOW_DIR"/5_3_*.clean "$FLOW_DIR"/5_3_eco.odb
export ECO_IN=5_2_route
fast_pass 5_3_hold_fast
# the first slow pass after the routed database always repairs
slow_passes 5_3_slow 2
for round in 1 2 3; do
  status=0
  $PYTHON flow/scripts/eco_final.py --db "$ECO_IN" || status=$?
  if [ "$status" -eq 0 ]; then
    cp "$FLOW_DIR/$ECO_IN.odb" "$FLOW_DIR/5_3_eco.odb"
    echo "ECO: $ECO_IN passes the final check in round $round"
    exit 0
  fi
  if [ "$status" -ne 3 ]; then
    echo "ECO: the final check of $ECO_IN failed" >&2
    exit 1
  fi
  if [ "$round" -eq 3 ]; then
    echo "ECO: hold still missed after three rounds" >&2
    exit 1
  fi
  next=$((round + 1))
  fast_pass "5_3_hold_fast_r$next"
  slow_passes "5_3_slow_r$next" 1
done
