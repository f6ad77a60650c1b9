"""Route only the listed nets, with every other wire held.

A scratch session reads the DEF (a session read from the database crashes
when nets are made special), makes every other net special with its wiring
as special wires, removes the listed nets' wiring, and routes them on
Metal2 to Metal4. Their new wiring is then spliced into a copy of the DEF,
which is the output; the held nets, trunks included, keep every shape.

openroad -python flow/scripts/eco_route.py --def IN.def --nets NETS.txt \
    --out OUT.def --work DIR --lef TECH.lef OTHER.lef ...
"""
import argparse
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_in", required=True)
parser.add_argument("--nets", required=True, help="file with one net name a line")
parser.add_argument("--out", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--threads", type=int, default=8)
parser.add_argument("--iterations", type=int, default=64)
args = parser.parse_args()

start = time.time()


def step(text):
    print(f"eco_route: {time.time() - start:7.1f} s  {text}", flush=True)


names = [line.split()[0] for line in open(args.nets) if line.strip() and not line.startswith("#")]
wanted = set(names)
if not wanted:
    sys.exit("eco_route: no nets to route")
os.makedirs(args.work, exist_ok=True)

tech = Tech()
for lef in args.lef:
    tech.readLef(lef)
design = Design(tech)
design.readDef(args.def_in)
block = design.getBlock()
step(f"read {args.def_in}")

missing = [name for name in names if block.findNet(name) is None]
if missing:
    sys.exit(f"eco_route: {len(missing)} listed nets are not in the DEF: {missing[:5]}")

# The wire iterator leaves out the patches (RECT) that the router drew for
# minimum area and end-of-line rules, so they are read from the DEF. Without
# them, sign-off's router check found 24 markers against held patches that
# the scratch session's router had not seen.
patches = {}
with open(args.def_in) as handle:
    in_nets = False
    name = None
    for line in handle:
        if not in_nets:
            in_nets = bool(re.match(r"NETS \d+ ;", line))
            continue
        if line.startswith("END NETS"):
            break
        words = line.split()
        if words and words[0] == "-":
            name = words[1]
        for layer, x, y, x0, y0, x1, y1 in re.findall(
                r"(\S+)(?: TAPER)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", line):
            x, y = int(x), int(y)
            patches.setdefault(name, []).append((layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)))
tech_db = block.getDataBase().getTech()

# Held nets: special, with their wiring as special wires
held = 0
shapes = 0
for net in block.getNets():
    name = net.getName()
    if name in wanted:
        wire = net.getWire()
        if wire is not None:
            odb.dbWire.destroy(wire)
        continue
    if net.isSpecial():
        continue
    wire = net.getWire()
    net.setSpecial()
    for iterm in net.getITerms():
        iterm.setSpecial()
    held += 1
    if wire is None:
        continue
    swire = odb.dbSWire.create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                x, y = piece.point.getX(), piece.point.getY()
                via = shape.getTechVia()
                if via is not None:
                    odb.dbSBox.create(swire, via, x, y, "NONE")
                else:
                    odb.dbSBox.create(swire, shape.getVia(), x, y, "NONE")
            else:
                odb.dbSBox.create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
            shapes += 1
    for layer_name, x0, y0, x1, y1 in patches.get(name, ()):
        layer = tech_db.findLayer(layer_name)
        if layer is None:
            sys.exit(f"eco_route: unknown layer {layer_name} in a patch of {name}")
        odb.dbSBox.create(swire, layer, x0, y0, x1, y1, "NONE")
        shapes += 1
    odb.dbWire.destroy(wire)
step(f"{held} nets held as special, {shapes} shapes; {len(names)} nets to route")



def tcl(command):
    """Run a Tcl command; an error in it stops the script."""
    design.evalTclString(f"set eco_route_status [catch {{{command}}} eco_route_message]")
    if design.evalTclString("set eco_route_status") != "0":
        sys.exit(f"eco_route: '{command.split()[0]}' failed: {design.evalTclString('set eco_route_message')}")


tcl(f"set_thread_count {args.threads}")
tcl("set_routing_layers -signal Metal2-Metal4")
tcl(f"global_route -verbose -congestion_report_file {args.work}/congestion.rpt")
step("global route")
tcl(f"detailed_route -output_drc {args.work}/drc.rpt -drc_report_iter_step 4 -droute_end_iter {args.iterations} -verbose 1")
step("detailed route")
scratch = os.path.join(args.work, "scratch.def")
tcl(f"write_def {scratch}")
step(f"wrote {scratch}")


# Splice: each listed net's entry in the NETS section comes from the scratch DEF
def net_entries(path):
    """The DEF's lines, the NETS section's first and last line index, and its entries by name."""
    with open(path) as handle:
        lines = handle.readlines()
    first = next((i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line)), None)
    if first is None:
        sys.exit(f"eco_route: no NETS section in {path}")
    last = next((i for i in range(first, len(lines)) if lines[i].startswith("END NETS")), None)
    if last is None:
        sys.exit(f"eco_route: no END NETS in {path}")
    entries = {}
    order = []
    current = None
    for line in lines[first + 1:last]:
        if current is None:
            if not line.lstrip().startswith("- "):
                sys.exit(f"eco_route: unparsed line in the NETS section of {path}: {line.strip()}")
            current = [line]
        else:
            current.append(line)
        if line.rstrip().endswith(";"):
            name = current[0].split()[1]
            entries[name] = "".join(current)
            order.append(name)
            current = None
    if current is not None:
        sys.exit(f"eco_route: unfinished net entry in {path}")
    return lines, first, last, entries, order


_, _, _, routed, _ = net_entries(scratch)
lines, first, last, original, order = net_entries(args.def_in)
unrouted = []
for name in names:
    if name not in routed or name not in original:
        sys.exit(f"eco_route: net {name} missing from the scratch or the input DEF")
    if "ROUTED" not in routed[name]:
        unrouted.append(name)
if unrouted:
    sys.exit(f"eco_route: {len(unrouted)} nets left unrouted: {unrouted[:5]}")
with open(args.out, "w") as handle:
    handle.writelines(lines[:first + 1])
    for name in order:
        handle.write(routed[name] if name in wanted else original[name])
    handle.writelines(lines[last:])
step(f"spliced {len(names)} nets into {args.out}")
