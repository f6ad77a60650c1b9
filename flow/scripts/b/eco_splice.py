"""The routed nets' wiring from the scratch session's DEF, written into the patched database.

A database read back from DEF loses the netlist's hierarchy, and the
timer then matches none of the extracted names (the whole release
database, read back so, lost 1,000 pins' parasitics and read hold at
-0.107 ns where it has +0.122). So the ECO's database stays the patched
one, and only the listed nets get their wiring from the DEF. A point may
carry the extension that the router writes at some line ends, as
( x y extension ).

openroad -python flow/scripts/b/eco_splice.py --db IN.odb --def ROUTED.def --nets NETS.txt --out OUT.odb
"""
import argparse
import re
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--def", dest="def_in", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(text):
    sys.exit(f"eco_splice: {text}")


names = [line.split()[0] for line in open(args.nets) if line.strip()]
wanted = set(names)

# the listed nets' entries in the DEF
entries = {}
with open(args.def_in) as handle:
    lines = handle.readlines()
first = next((i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line)), None)
if first is None:
    fail(f"no NETS section in {args.def_in}")
current = None
for line in lines[first + 1:]:
    if line.startswith("END NETS"):
        break
    current = [line] if current is None else current + [line]
    if line.rstrip().endswith(";"):
        name = current[0].split()[1]
        if name in wanted:
            entries[name] = "".join(current)
        current = None
missing = sorted(wanted - set(entries))
if missing:
    fail(f"{len(missing)} listed nets are not in {args.def_in}: {missing[:5]}")

tech = Tech()
design = Design(tech)
design.readDb(args.db)
block = design.getBlock()
db_tech = block.getDataBase().getTech()

statement = re.compile(r"(?:\+ ROUTED|NEW) (.*?)(?=\s+NEW |\s*;\s*$|\s*\+ )", re.S)
point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(-?\d+))?\s*\)")
segments = vias = rects = 0
for name in names:
    net = block.findNet(name)
    if net is None:
        fail(f"net {name} is not in {args.db}")
    text = entries[name]
    if "NONDEFAULTRULE" in text or "TAPER" in text or "VIRTUAL" in text or "MASK" in text:
        fail(f"net {name} has routing that this script does not encode")
    routing = text.partition("+ ROUTED")
    if not routing[1]:
        fail(f"net {name} is not routed in {args.def_in}")
    old = net.getWire()
    if old is not None:
        odb.dbWire.destroy(old)
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for body in statement.findall("+ ROUTED" + routing[2]):
        words = body.split()
        layer = db_tech.findLayer(words[0])
        if layer is None:
            fail(f"net {name}: unknown layer {words[0]}")
        rest = body[len(words[0]):].strip()
        points = point.findall(rest)
        tail = point.sub(" ", rest).split()
        if not points:
            fail(f"net {name}: unparsed routing '{body.strip()}'")
        encoder.newPath(layer, "ROUTED")
        x = y = None
        for px, py, extension in points[:1] if tail[:1] == ["RECT"] else points:
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            if extension:
                encoder.addPoint(x, y, int(extension))
            else:
                encoder.addPoint(x, y)
        if len(points) > 1 and tail[:1] != ["RECT"]:
            segments += 1
        if tail[:1] == ["RECT"]:
            box = points[1] if len(points) > 1 else None
            numbers = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
            if numbers is None:
                fail(f"net {name}: unparsed rectangle '{body.strip()}'")
            encoder.addRect(*(int(value) for value in numbers.groups()))
            rects += 1
        elif tail:
            if len(tail) != 1:
                fail(f"net {name}: unparsed routing '{body.strip()}'")
            via = db_tech.findVia(tail[0])
            if via is not None:
                encoder.addTechVia(via)
            else:
                block_via = block.findVia(tail[0])
                if block_via is None:
                    fail(f"net {name}: unknown via {tail[0]}")
                encoder.addVia(block_via)
            vias += 1
    encoder.end()
print(f"eco_splice: {len(names)} nets, {segments} wires, {vias} vias, {rects} patches")
design.evalTclString(f"write_db {args.out}")
