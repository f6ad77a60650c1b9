"""New and resized cells of a timing ECO onto filler sites with no Metal2 over them.

The fix sessions leave new and resized cells where the resizer put them.
Each goes to the nearest run of filler sites that no held Metal2 crosses,
since held wiring cannot move out of the way of a new pin's vias (release
1.1's ECO converged only on such sites). The nets whose pins changed are
listed for routing; every other net keeps its wiring.

openroad -python flow/scripts/b/eco_place.py --start 5_2_route.odb --fixed 5_3_fix.odb --out-dir DIR
"""
import argparse
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--fixed", required=True)
parser.add_argument("--out-dir", required=True)
parser.add_argument("--reach", type=float, default=150.0, help="search distance in um for a resized cell, twice that for a new one")
args = parser.parse_args()

FILLERS = ("sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_fill_4", "sg13g2_fill_8")


def fail(text):
    print(f"eco_place: {text}", file=sys.stderr)
    sys.exit(1)


def connections(block):
    table = {}
    for net in block.getNets():
        if net.isSpecial():
            continue
        table[net.getName()] = {(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()}
    return table


start_db = odb.dbDatabase.create()
odb.read_db(start_db, args.start)
start_block = start_db.getChip().getBlock()
start_masters = {inst.getName(): inst.getMaster().getName() for inst in start_block.getInsts()}
start_places = {inst.getName(): inst.getLocation() for inst in start_block.getInsts()}
start_nets = connections(start_block)
trunk_nets = {net.getName() for net in start_block.getNets() if net.getNonDefaultRule() is not None}

tech = Tech()
design = Design(tech)
design.readDb(args.fixed)
block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()


def tcl(command):
    design.evalTclString(f"set eco_status [catch {{{command}}} eco_message]")
    if design.evalTclString("set eco_status") != "0":
        fail(f"'{command.split()[0]}' failed: {design.evalTclString('set eco_message')}")


# Changed cells and nets
# Fillers come and go with the cells around them and are placed last
added = [inst for inst in block.getInsts()
         if inst.getName() not in start_masters and inst.getMaster().getName() not in FILLERS]
resized = [inst for inst in block.getInsts()
           if inst.getName() in start_masters and inst.getMaster().getName() != start_masters[inst.getName()]
           and inst.getMaster().getName() not in FILLERS and start_masters[inst.getName()] not in FILLERS]
removed = sorted(name for name in set(start_masters) - {inst.getName() for inst in block.getInsts()}
                 if start_masters[name] not in FILLERS)
if any(name.startswith("spare_") for name in removed) or any(inst.getName().startswith("spare_") for inst in resized):
    fail("a spare cell was removed or resized")
moving = added + resized
fixed_nets = connections(block)
changed = {name for name, pins in fixed_nets.items() if start_nets.get(name) != pins}
for inst in moving:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND"):
            changed.add(net.getName())
trunks = sorted(changed & trunk_nets)
if trunks:
    fail(f"{len(trunks)} trunk nets would be routed again: {trunks[:5]}")
print(f"eco_place: {len(added)} cells added, {len(resized)} resized, {len(removed)} removed, "
      f"{len(changed)} nets to route")
if not moving and not changed:
    print("eco_place: nothing to place")

# Row sites: 1 a filler or a freed site, 2 a cell
rows = [row for row in block.getRows()]
site_width = rows[0].getSite().getWidth()
row_state = {}
row_of = {}
for row in rows:
    box = row.getBBox()
    row_state[(box.yMin(), box.xMin())] = [1] * row.getSiteCount()
    row_of[(box.yMin(), box.xMin())] = row
rows_at = defaultdict(list)
for key in row_state:
    rows_at[key[0]].append(key)
fillers_at = defaultdict(list)
moving_names = {inst.getName() for inst in moving}
for inst in block.getInsts():
    if not inst.isPlaced() or inst.getName() in moving_names or not inst.getMaster().isCore():
        continue
    box = inst.getBBox()
    is_filler = inst.getMaster().getName() in FILLERS
    if is_filler:
        fillers_at[box.yMin()].append(inst)
        continue
    for key in rows_at.get(box.yMin(), ()):
        row_box = row_of[key].getBBox()
        if box.xMax() <= row_box.xMin() or box.xMin() >= row_box.xMax():
            continue
        state = row_state[key]
        first = max(0, (box.xMin() - row_box.xMin()) // site_width)
        last = min(len(state), -(-(box.xMax() - row_box.xMin()) // site_width))
        for site in range(first, last):
            state[site] = 2
for row in rows:
    box = row.getBBox()
    for blockage in block.getBlockages():
        other = blockage.getBBox()
        if other.xMax() <= box.xMin() or other.xMin() >= box.xMax() or other.yMax() <= box.yMin() or other.yMin() >= box.yMax():
            continue
        state = row_state[(box.yMin(), box.xMin())]
        first = max(0, (other.xMin() - box.xMin()) // site_width)
        last = min(len(state), -(-(other.xMax() - box.xMin()) // site_width))
        for site in range(first, last):
            state[site] = 2

# Held Metal2, the nets that are routed again left out
BUCKET = 2 * dbu
metal2 = db.getTech().findLayer("Metal2")
metal2_shapes = defaultdict(list)


def add_metal2(box):
    for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
        for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
            metal2_shapes[(bx, by)].append(box)


for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.getName() in changed:
        continue
    if net.isSpecial():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia() and shape.getTechLayer() == metal2:
                    add_metal2((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    continue
                x, y = piece.point.getX(), piece.point.getY()
                for via_box in via.getBoxes():
                    if via_box.getTechLayer() == metal2:
                        add_metal2((x + via_box.xMin(), y + via_box.yMin(), x + via_box.xMax(), y + via_box.yMax()))
            elif shape.getTechLayer() == metal2:
                add_metal2((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))


def metal2_free(x0, y0, x1, y1):
    for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
        for by in range(y0 // BUCKET, y1 // BUCKET + 1):
            for box in metal2_shapes.get((bx, by), ()):
                if box[0] < x1 and box[2] > x0 and box[1] < y1 and box[3] > y0:
                    return False
    return True


def place(inst, target_x, target_y, reach):
    master = inst.getMaster()
    width = -(-master.getWidth() // site_width)
    space = int(0.21 * dbu)
    reach = reach * dbu
    best = None
    for key, state in row_state.items():
        row = row_of[key]
        box = row.getBBox()
        dy = abs(box.yMin() - target_y)
        if dy > reach or (best is not None and dy >= best[0]):
            continue
        first_site = max(0, int((target_x - reach - box.xMin()) // site_width))
        last_site = min(len(state), int((target_x + reach - box.xMin()) // site_width) + 1)
        run = 0
        for site in range(first_site, last_site):
            run = run + 1 if state[site] == 1 else 0
            if run >= width:
                first = site - width + 1
                x = box.xMin() + first * site_width
                cost = abs(x - target_x) + dy
                if (best is None or cost < best[0]) and \
                        metal2_free(x - space, box.yMin(), x + master.getWidth() + space, box.yMin() + master.getHeight()):
                    best = (cost, key, first)
    if best is None:
        return None
    cost, key, first = best
    for site in range(first, first + width):
        row_state[key][site] = 2
    row = row_of[key]
    box = row.getBBox()
    inst.setPlacementStatus("PLACED")
    inst.setOrient(row.getOrient())
    inst.setLocation(box.xMin() + first * site_width, box.yMin())
    inst.setPlacementStatus("PLACED")
    return cost


# A resized cell with no such site nearby goes back to its own master and
# place, and the nets that only it changed keep their wiring
distances = []
kept = []
for inst in sorted(moving, key=lambda inst: inst.getName()):
    x, y = inst.getLocation()
    if inst.getName() in start_places:
        x, y = start_places[inst.getName()]
    cost = place(inst, x, y, args.reach if inst in resized else 2 * args.reach)
    if cost is not None:
        distances.append(cost)
        continue
    if inst not in resized:
        fail(f"no free filler sites without Metal2 within {2 * args.reach} um of {inst.getName()}")
    inst.swapMaster(db.findMaster(start_masters[inst.getName()]))
    inst.setLocation(x, y)
    kept.append(inst)
for inst in kept:
    resized.remove(inst)
    moving.remove(inst)
    box = inst.getBBox()
    for key in rows_at.get(box.yMin(), ()):
        row_box = row_of[key].getBBox()
        if box.xMax() <= row_box.xMin() or box.xMin() >= row_box.xMax():
            continue
        first = max(0, (box.xMin() - row_box.xMin()) // site_width)
        last = min(len(row_state[key]), -(-(box.xMax() - row_box.xMin()) // site_width))
        for site in range(first, last):
            row_state[key][site] = 2
if kept:
    print(f"eco_place: {len(kept)} resized cells kept their master, no free site near them: "
          f"{[inst.getName() for inst in kept][:5]}")
    changed = {name for name, pins in connections(block).items() if start_nets.get(name) != pins}
    for inst in moving:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND"):
                changed.add(net.getName())
removed_fillers = []
for inst in moving:
    box = inst.getBBox()
    for filler in list(fillers_at[box.yMin()]):
        other = filler.getBBox()
        if other.xMin() < box.xMax() and other.xMax() > box.xMin():
            removed_fillers.append(filler.getName())
            fillers_at[box.yMin()].remove(filler)
            odb.dbInst.destroy(filler)
if distances:
    distances.sort()
    print(f"eco_place: placed {len(distances)} cells, distance to target median "
          f"{distances[len(distances) // 2] / dbu:.1f} um, worst {distances[-1] / dbu:.1f} um; "
          f"{len(removed_fillers)} fillers removed")

# Fillers in the gaps that resized cells left, and the supply pins
tcl("filler_placement -prefix ECO_FILL_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}")
tcl("global_connect")
tcl(f"check_placement -verbose -report_file_name {args.out_dir}/eco_placement.rpt")

for name in sorted(changed):
    net = block.findNet(name)
    if net is not None and net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
changed = sorted(name for name in changed if block.findNet(name) is not None)
with open(f"{args.out_dir}/eco_nets.txt", "w") as handle:
    handle.write("".join(f"{name}\n" for name in changed))
with open(f"{args.out_dir}/eco_patched_nets.txt", "w") as handle:
    pass
with open(f"{args.out_dir}/eco_added_cells.txt", "w") as handle:
    handle.write("".join(f"{inst.getName()} {inst.getMaster().getName()}\n" for inst in added))
with open(f"{args.out_dir}/eco_resized_cells.txt", "w") as handle:
    handle.write("".join(f"{inst.getName()} {start_masters[inst.getName()]} {inst.getMaster().getName()}\n"
                         for inst in resized))
with open(f"{args.out_dir}/eco_removed_cells.txt", "w") as handle:
    handle.write("".join(f"{name} {start_masters[name]}\n" for name in removed))
tcl(f"write_db {args.out_dir}/5_3_patch.odb")
tcl(f"write_def {args.out_dir}/5_3_patch.def")
