#!/usr/bin/env bash
# Frame-check ECO on the routed release 1.0 database
set -euo pipefail

mkdir -p "$ECO_FLOW/reports"
start=$SECONDS
stamp() {
  echo "eco_crc: $1 at $(( (SECONDS - start) / 60 )) min $(( (SECONDS - start) % 60 )) s"
}

# Logic, placement, clock and scan
ECO_START=$ECO_START_DB ECO_SYNTH=$ECO_FLOW/1_synth.v ECO_REGISTERS=eco/registers.txt ECO_OUT_DIR=$ECO_FLOW \
  $OPENROAD_PYTHON flow/scripts/eco_patch.py
stamp "patch done"

# Routing of the changed nets alone, every other wire held
# The trial's router reached 7 violations in its sixth pass and kept them
# through its tenth, so 20 passes are given, not the default 64.
$OPENROAD_PYTHON flow/scripts/eco_route.py --def "$ECO_FLOW/5_3_patch.def" --nets "$ECO_FLOW/eco_nets.txt" \
  --out "$ECO_FLOW/5_3_eco.def" --work "$ECO_FLOW/route" --threads "$NUM_CORES" --iterations 20 \
  --lef $TECH_LEF $SC_LEF $ADDITIONAL_LEFS
stamp "routing done"

# the same wiring into the patched database, which keeps the hierarchy
$OPENROAD_PYTHON flow/scripts/eco_splice.py --db "$ECO_FLOW/5_3_patch.odb" --def "$ECO_FLOW/route/scratch.def" \
  --nets "$ECO_FLOW/eco_nets.txt" --out "$ECO_FLOW/5_3_eco.odb"
stamp "database written"

# The scratch router sees held wiring as special wires and misjudges
# their ends, so the spliced database is checked as it is
$OPENROAD_PYTHON flow/scripts/eco_drc.py --db "$ECO_FLOW/5_3_eco.odb" \
  --nets "$ECO_FLOW/eco_nets.txt" "$ECO_FLOW/eco_patched_nets.txt" \
  --report "$ECO_FLOW/reports/5_3_eco_drc.rpt"
ECO_FLOW=$ECO_FLOW $OPENROAD flow/scripts/eco_antenna.tcl
stamp "routing checks done"

# Every mode at every sign-off corner on the new extraction
FLOW_DIR=$ECO_FLOW python3 flow/scripts/eco_final.py --db 5_3_eco --jobs 4
stamp "final check done"
