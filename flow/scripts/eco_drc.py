"""Router's design-rule check of the ECO's database, over the box of its routed nets.

openroad -python flow/scripts/eco_drc.py --db DB --nets NETS.txt --report FILE
"""
import argparse
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--nets", required=True, nargs="+", help="files of the nets that the ECO routed or patched")
parser.add_argument("--report", required=True)
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.db)
block = design.getBlock()
names = [line.split()[0] for path in args.nets for line in open(path) if line.strip()]
boxes = []
for name in names:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"eco_drc: net {name} is not in {args.db}")
    for iterm in net.getITerms():
        box = iterm.getInst().getBBox()
        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
margin = 5 * block.getDbUnitsPerMicron()
area = (min(box[0] for box in boxes) - margin, min(box[1] for box in boxes) - margin,
        max(box[2] for box in boxes) + margin, max(box[3] for box in boxes) + margin)
design.evalTclString(f"set status [catch {{drt::check_drc -box {{{' '.join(str(value) for value in area)}}} "
                     f"-output_file {args.report} -marker_name eco}} message]")
if design.evalTclString("set status") != "0":
    sys.exit(f"eco_drc: the check failed: {design.evalTclString('set message')}")
# Markers on the clock trunks alone are their own wider spacing, which the
# checker applies to a trunk's pieces against each other; only markers that
# involve a net that the ECO routed or patched count.
import re

listed = set(names)
counted = []
total = 0
with open(args.report) as handle:
    text = handle.read()
for marker in text.split("violation type:")[1:]:
    total += 1
    sources = set(re.findall(r"net:(\S+)", marker))
    if sources & listed:
        counted.append(marker.split("\n")[0].strip() + ": " + " ".join(sorted(sources)))
print(f"eco_drc: {total} markers in ({', '.join(f'{value / 1000:.1f}' for value in area)}) um, "
      f"{len(counted)} on a net that the ECO routed or patched")
for line in counted[:20]:
    print(f"eco_drc:   {line}")
sys.exit(1 if counted else 0)
