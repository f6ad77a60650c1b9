#!/usr/bin/env bash
# The floorplan check must reject a rotated macro and a cell in the reserved square
set -euo pipefail

placed_def=${1:?placed DEF}
work=${FLOW_DIR:-build/flow}/check_rejects
mkdir -p "$work"

python3 - "$placed_def" "$work/bad.def" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()

# the largest placement blockage is the reserved square
boxes = [tuple(map(int, found)) for found in re.findall(r"- PLACEMENT\s+RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)]
if not boxes:
    sys.exit("no placement blockage in the DEF")
x1, y1, x2, y2 = max(boxes, key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))

text, rotated = re.subn(r"(- \S*u_twid\S*u_sram RM_IHPSG13_\S+ \+ (?:FIRM|FIXED|PLACED) \( \d+ \d+ \)) \w+", r"\1 W", text, count=1)
text, moved = re.subn(r"(- \S+ sg13g2_(?:nand2|nor2|inv)_1 \+ PLACED \( )\d+ \d+( \))",
                      rf"\g<1>{(x1 + x2) // 2} {(y1 + y2) // 2}\2", text, count=1)
if rotated != 1 or moved != 1:
    sys.exit(f"could not plant the faults (rotated {rotated}, moved {moved})")
open(sys.argv[2], "w").write(text)
PYTHON

set +e
CHECK_STAGE=place CHECK_DEF=$work/bad.def openroad -exit -no_init -no_splash flow/scripts/check_floorplan.tcl > "$work/check.log" 2>&1
status=$?
set -e

if [ $status -eq 0 ]; then
  echo "floorplan check passed a layout with planted faults"
  exit 1
fi
for rule in macros square_cells; do
  if ! grep -q "^FAIL $rule " "$work/check.log"; then
    echo "floorplan check did not report the planted fault ($rule)"
    grep "FAIL\|Error" "$work/check.log"
    exit 1
  fi
done
echo "floorplan check rejects the planted faults:"
grep "^FAIL" "$work/check.log"

# utilization band at placement
CHECK_STAGE=place bash tests/check_utilization_rejects.sh "$placed_def"
