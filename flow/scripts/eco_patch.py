"""Logic and placement of the frame-check ECO on the routed release 1.0 database.

The fan-in cones of the changed and new registers of the result port are
copied from the patched synthesis into the database, the gates that then
drive nothing are removed, and the new cells go on filler sites near their
pins. The new flops join leaf clock nets with room and are stitched into
the scan chains. The output is the patched database and its DEF, with the
lists that the routing and the sign-off read.

openroad -python flow/scripts/eco_patch.py (settings in the environment:
ECO_START, ECO_SYNTH, ECO_REGISTERS, ECO_OUT_DIR)
"""
import math
import os
import re
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

start_db = os.environ["ECO_START"]
synth_netlist = os.environ["ECO_SYNTH"]
register_list = os.environ["ECO_REGISTERS"]
out_dir = os.environ["ECO_OUT_DIR"]
os.makedirs(out_dir, exist_ok=True)

MODULE = "result_port"
HIER = "u_core/u_result"
PARENT = "u_core"
PREFIX = f"{HIER}/eco_"
FANOUT = 8
FILLERS = ("sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_fill_4", "sg13g2_fill_8")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N"}


def fail(text):
    sys.exit(f"eco_patch: {text}")


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def plain(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


# Patched synthesis: the result port module and its connections in the core
text = open(synth_netlist).read()
modules = {}
for found in re.finditer(r"^module (\\?\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
    modules[plain(found.group(1)).split("$")[0]] = found.group(3)
if MODULE not in modules or "hopeite_core" not in modules:
    fail(f"{synth_netlist} has no {MODULE} or hopeite_core module")


def cells_of(body):
    cells = {}
    for master, name, connections in re.findall(r"^[ \t]*(\\\S+|\w+)[ \t]+(\\\S+|[\w$]+)\s*\((\s*\..*?)\);", body, re.S | re.M):
        master = plain(master)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections)}
        cells[plain(name)] = (master, pins)
    return cells


body = modules[MODULE]
if re.search(r"^\s*assign\s", body, re.M):
    fail(f"{MODULE} has assign statements, which this script does not copy")
cells = cells_of(body)
inputs = set()
for names in re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
    inputs.update(plain(name) for name in names.split(","))

core_cells = cells_of(modules["hopeite_core"])
port_nets = None
for name, (master, pins) in core_cells.items():
    if name == "u_result":
        port_nets = pins
if port_nets is None:
    fail("hopeite_core has no u_result instance")

driver = {}
for name, (master, pins) in cells.items():
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            driver[net] = (name, pin)


def sequential(master):
    return "dfr" in master or "dll" in master


patterns = [line.split("#")[0].strip() for line in open(register_list)]
patterns = [pattern for pattern in patterns if pattern]
targets = sorted(name for name, (master, pins) in cells.items()
                 if sequential(master) and any(re.fullmatch(p, name.split("$")[0]) for p in patterns))
if not targets:
    fail("no register of the list is in the patched synthesis")

# Cones: back from each target's D pin to registers, module inputs and constants
cone = set()
sources = set()
pending = [cells[target][1]["D"] for target in targets]
seen = set()
while pending:
    net = pending.pop()
    if net in seen:
        continue
    seen.add(net)
    if net not in driver:
        sources.add(net)
        continue
    name, _ = driver[net]
    master, pins = cells[name]
    if sequential(master):
        sources.add(net)
        continue
    cone.add(name)
    for pin, other in pins.items():
        if pin not in OUTPUT_PINS:
            pending.append(other)

# Release database
tech = Tech()
design = Design(tech)
design.readDb(start_db)
block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()


def tcl(command):
    design.evalTclString(f"set eco_status [catch {{{command}}} eco_message]")
    if design.evalTclString("set eco_status") != "0":
        fail(f"'{command.split()[0]}' failed: {design.evalTclString('set eco_message')}")


def inst_of(name):
    inst = block.findInst(f"{HIER}/{escaped(name)}")
    return inst


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def sinks(net):
    """Input pins on a net that count towards its fanout (antenna diodes do not)."""
    return [iterm for iterm in net.getITerms()
            if iterm.isInputSignal() and not iterm.getInst().getMaster().getName().startswith("sg13g2_antenna")]


# Existing registers that keep their name
new_registers = [target for target in targets if inst_of(target) is None]
old_registers = [target for target in targets if inst_of(target) is not None]
for target in new_registers:
    if not re.fullmatch(r"crc\[\d+\]\$\w+", target):
        fail(f"register {target} is neither in the database nor a new check register")
print(f"eco_patch: {len(targets)} registers ({len(old_registers)} changed, {len(new_registers)} new), "
      f"{len(cone)} cone cells, {len(sources)} source nets")

# Source nets in the database
source_net = {}
for net in sorted(sources):
    if net in driver:
        register = driver[net][0]
        if register in new_registers:
            continue
        inst = inst_of(register)
        if inst is None:
            fail(f"source register {register} is not in the database")
        iterm = inst.findITerm(driver[net][1])
        if iterm is None or iterm.getNet() is None:
            fail(f"source register {register} has no {driver[net][1]} net")
        source_net[net] = iterm.getNet()
    elif net in inputs:
        outer = port_nets.get(net)
        found = block.findNet(f"{PARENT}/{escaped(outer)}") if outer else None
        if found is None:
            fail(f"module input {net} ({outer}) has no net in the database")
        source_net[net] = found
    else:
        fail(f"cone source {net} is neither a register output nor a module input")

# Equivalent nets: a source net and the nets behind its plain buffers
buffer_re = re.compile(r"^sg13g2_buf_\d+$")


def equivalents(net):
    found = [net]
    for net_in in found:
        for iterm in net_in.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and buffer_re.match(inst.getMaster().getName()):
                output = inst.findITerm("X").getNet()
                if output is not None and output not in found:
                    found.append(output)
    return found


# New cells, unplaced
created = {}
removed = []
added = []
changed_nets = set()
master_of = {}
for name in sorted(cone) + new_registers:
    master_name = cells[name][0]
    if name in new_registers:
        master_name = master_name.replace("sg13g2_dfrbpq", "sg13g2_sdfrbpq")
        inst_name = f"{HIER}/{escaped(name)}"
    else:
        inst_name = f"{PREFIX}{name.strip('_')}"
    master = db.findMaster(master_name)
    if master is None:
        fail(f"no master {master_name}")
    inst = odb.dbInst.create(block, master, inst_name)
    if inst is None:
        fail(f"cannot create {inst_name}")
    created[name] = inst
    added.append(inst_name)

# Nets inside the copied logic
new_net = {}


def net_for(net):
    if net in source_net:
        return None
    if net not in new_net:
        created_net = odb.dbNet.create(block, f"{PREFIX}{escaped(net.strip('_'))}")
        if created_net is None:
            fail(f"cannot create net for {net}")
        new_net[net] = created_net
        changed_nets.add(created_net.getName())
    return new_net[net]


# loads on each source, connected after placement
source_loads = defaultdict(list)
for name, inst in created.items():
    master, pins = cells[name]
    for pin, net in pins.items():
        if name in new_registers and pin in ("CLK", "RESET_B"):
            continue
        iterm = inst.findITerm(pin)
        if iterm is None:
            fail(f"{name} has no pin {pin}")
        if net in source_net:
            source_loads[net].append(iterm)
        else:
            iterm.connect(net_for(net))

# Changed registers take their new D net; the old one may go dead
old_d_nets = []
for target in old_registers:
    iterm = inst_of(target).findITerm("D")
    old = iterm.getNet()
    iterm.disconnect()
    iterm.connect(net_for(cells[target][1]["D"]))
    if old is not None:
        old_d_nets.append(old)
        changed_nets.add(old.getName())


# Metal5 and the layers above are frozen, so a net that reaches them keeps
# its wiring: a dead gate that drives one stays, and a source that runs on
# them is tapped through another net of its buffer tree where there is one.
upper_layers = {"Metal5", "TopMetal1", "TopMetal2"}


def uses_upper(net):
    wire = net.getWire()
    if wire is None:
        return False
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                if via is not None and via.getTopLayer().getName() in upper_layers:
                    return True
            elif shape.getTechLayer().getName() in upper_layers:
                return True
    return False


# Dead logic: combinational cells whose outputs drive nothing
def removable(inst):
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or master.isPad() or name.startswith("sg13g2_fill") or name.startswith("sg13g2_antenna"):
        return False
    if inst.findITerm("CLK") is not None or inst.findITerm("GATE") is not None:
        return False
    if inst.getName() in added:
        return False
    return True


lost_pins = set()
kept_dead = []
removed_nets = []
gone_inputs = []
pending = list(old_d_nets)
while pending:
    net = pending.pop()
    if net.getBTerms() or sinks(net):
        continue
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1 or not removable(drivers[0].getInst()):
        continue
    inst = drivers[0].getInst()
    outputs = [iterm.getNet() for iterm in inst.getITerms()
               if iterm.isOutputSignal() and iterm.getNet() is not None]
    if any(sinks(other) or other.getBTerms() for other in outputs):
        continue
    if any(uses_upper(other) for other in outputs):
        if net in old_d_nets:
            fail(f"the old D net {net.getName()} runs on Metal5 or above and must go")
        kept_dead.append(inst.getName())
        continue
    for iterm in inst.getITerms():
        other = iterm.getNet()
        if other is None or other.isSpecial():
            continue
        if iterm.isInputSignal():
            pending.append(other)
            lost_pins.add(other.getName())
    removed.append((inst.getName(), inst.getMaster().getName()))
    footprint = inst.getBBox()
    orient = str(inst.getOrient())
    width, height = inst.getMaster().getWidth(), inst.getMaster().getHeight()
    pin_rects = {}
    for iterm in inst.getITerms():
        rects = []
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is None or box.getTechLayer().getName() != "Metal1":
                    continue
                x0, x1 = box.xMin(), box.xMax()
                y0, y1 = box.yMin(), box.yMax()
                if orient in ("MY", "R180"):
                    x0, x1 = width - x1, width - x0
                if orient in ("MX", "R180"):
                    y0, y1 = height - y1, height - y0
                if orient not in ("R0", "MX", "MY", "R180"):
                    fail(f"{inst.getName()} has orientation {orient}")
                rects.append(odb.Rect(footprint.xMin() + x0, footprint.yMin() + y0,
                                      footprint.xMin() + x1, footprint.yMin() + y1))
        pin_rects[iterm.getMTerm().getName()] = rects
    gone_inputs.append((odb.Rect(footprint.xMin(), footprint.yMin(), footprint.xMax(), footprint.yMax()), pin_rects,
                        {iterm.getMTerm().getName(): (iterm.getNet().getName(), iterm.getBBox())
                         for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None}))
    odb.dbInst.destroy(inst)
    for other in outputs:
        if other.getName() in changed_nets and not other.getITerms():
            changed_nets.discard(other.getName())
        # diodes on the dead net go with it
        for iterm in list(other.getITerms()):
            diode = iterm.getInst()
            if diode.getMaster().getName().startswith("sg13g2_antenna"):
                removed.append((diode.getName(), diode.getMaster().getName()))
                odb.dbInst.destroy(diode)
        changed_nets.discard(other.getName())
        lost_pins.discard(other.getName())
        removed_nets.append(other.getName())
        odb.dbNet.destroy(other)
print(f"eco_patch: {len(removed)} cells removed, {len(created)} created, "
      f"{len(kept_dead)} dead gates kept for their Metal5 wiring {kept_dead}")

# Placement targets: each new cell at the mean of its pins' neighbours
anchor = {}
for net, iterms in source_loads.items():
    position = center(source_net[net].getFirstOutput().getInst()) if source_net[net].getFirstOutput() else None
    if position is None:
        fail(f"source net {source_net[net].getName()} has no driver")
    anchor[net] = position
for target in old_registers:
    anchor[cells[target][1]["D"]] = center(inst_of(target))
members = defaultdict(list)
for name in created:
    for pin, net in cells[name][1].items():
        if name in new_registers and pin in ("CLK", "RESET_B"):
            continue
        members[net].append(name)
fixed = list(anchor.values())
middle = (sum(x for x, _ in fixed) / len(fixed), sum(y for _, y in fixed) / len(fixed))
position = {name: middle for name in created}
for _ in range(60):
    moved = {}
    for name in created:
        points = []
        for pin, net in cells[name][1].items():
            if net in anchor:
                points.append(anchor[net])
            for other in members.get(net, []):
                if other != name:
                    points.append(position[other])
        if points:
            moved[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        else:
            moved[name] = position[name]
    position = moved

# Filler sites in a window round the targets
xs = [x for x, _ in position.values()]
ys = [y for _, y in position.values()]
margin = 120 * dbu
window = tuple(int(value) for value in (min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin))
rows = []
for row in block.getRows():
    box = row.getBBox()
    if box.yMax() < window[1] or box.yMin() > window[3] or box.xMax() < window[0] or box.xMin() > window[2]:
        continue
    rows.append(row)
if not rows:
    fail("no row near the result port")
site_width = rows[0].getSite().getWidth()


def row_key(row):
    return (row.getBBox().yMin(), row.getBBox().xMin())


# each row's sites inside the window: 0 empty, 1 filler, 2 cell
row_state = {}
row_first = {}
for row in rows:
    box = row.getBBox()
    first = max(0, (window[0] - box.xMin()) // site_width)
    last = min(row.getSiteCount(), (window[2] - box.xMin()) // site_width + 1)
    row_first[row_key(row)] = first
    row_state[row_key(row)] = [0] * max(0, last - first)
fillers_at = defaultdict(list)
for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    box = inst.getBBox()
    if box.xMax() < window[0] or box.xMin() > window[2] or box.yMax() < window[1] or box.yMin() > window[3]:
        continue
    is_filler = inst.getMaster().getName() in FILLERS
    for row in rows:
        row_box = row.getBBox()
        if box.yMin() >= row_box.yMax() or box.yMax() <= row_box.yMin():
            continue
        state = row_state[row_key(row)]
        offset = row_box.xMin() + row_first[row_key(row)] * site_width
        first = max(0, (box.xMin() - offset) // site_width)
        last = min(len(state), -(-(box.xMax() - offset) // site_width))
        for site in range(first, last):
            if not is_filler:
                state[site] = 2
            elif state[site] == 0:
                state[site] = 1
        if is_filler:
            fillers_at[row_box.yMin()].append(inst)

# Metal2 over the window
# Fillers have no pins, so the release routing runs Metal2 freely over
# them. A new cell goes only where no Metal2 crosses it, since the held
# wiring cannot move out of the way of its pin vias. On filler sites alone
# the first try left 194 Metal2 shorts after the router's first pass, and
# with one free Metal2 track over each pin, 34 after its eighth.
BUCKET = 2 * dbu
metal2 = db.getTech().findLayer("Metal2")
metal2_shapes = defaultdict(list)


def add_metal2(box):
    if box[2] < window[0] or box[0] > window[2] or box[3] < window[1] or box[1] > window[3]:
        return
    for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
        for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
            metal2_shapes[(bx, by)].append(box)


for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.isSpecial():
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


def pins_reachable(master, x, y, flipped):
    """No other net's Metal2 over a master placed at (x, y), its edges' spacing included."""
    space = int(0.21 * dbu)
    return metal2_free(x - space, y, x + master.getWidth() + space, y + master.getHeight())


# Sites for cells that the steps below add
def place_on_fillers(inst, target_x, target_y):
    cell_width = inst.getMaster().getWidth()
    width = -(-cell_width // site_width)
    best = None
    for row in rows:
        box = row.getBBox()
        dy = abs((box.yMin() + box.yMax()) / 2 - target_y)
        if best is not None and dy >= best[0]:
            continue
        state = row_state[row_key(row)]
        offset = box.xMin() + row_first[row_key(row)] * site_width
        run = 0
        for site in range(len(state)):
            run = run + 1 if state[site] == 1 else 0
            if run >= width:
                first = site - width + 1
                cost = abs(offset + first * site_width + cell_width / 2 - target_x) + dy
                if best is None or cost < best[0]:
                    location = offset + first * site_width
                    if pins_reachable(inst.getMaster(), location, box.yMin(), str(row.getOrient()) == "MX"):
                        best = (cost, row, first)
    if best is None:
        fail(f"no filler sites for {inst.getName()}")
    cost, row, first = best
    state = row_state[row_key(row)]
    for site in range(first, first + width):
        state[site] = 2
    box = row.getBBox()
    offset = box.xMin() + row_first[row_key(row)] * site_width
    inst.setOrient(row.getOrient())
    inst.setLocation(offset + first * site_width, box.yMin())
    inst.setPlacementStatus("PLACED")
    return cost


def remove_fillers_under(inst):
    box = inst.getBBox()
    for filler in list(fillers_at[box.yMin()]):
        other = filler.getBBox()
        if other.xMin() < box.xMax() and other.xMax() > box.xMin():
            removed.append((filler.getName(), filler.getMaster().getName()))
            fillers_at[box.yMin()].remove(filler)
            odb.dbInst.destroy(filler)


order = sorted(created, key=lambda name: math.hypot(position[name][0] - middle[0], position[name][1] - middle[1]))
taken = [(created[name], place_on_fillers(created[name], *position[name])) for name in order]
for inst, _ in taken:
    remove_fillers_under(inst)
distances = sorted(cost / dbu for _, cost in taken)
print(f"eco_patch: placed {len(taken)} cells, distance to target median {distances[len(distances) // 2]:.1f} um, "
      f"worst {distances[-1]:.1f} um")

# Source loads: each goes on the nearest net of its source's buffer tree
# that has room under the fanout limit. A source without room for all its
# new loads drives them through new buffers of its own, eight loads each.
# A source whose every net runs on Metal5 or above is not routed again. An
# inverter goes where a removed gate read it, with its input pin over the
# via that landed on that gate's pin, so the source's wiring stays as it
# is; a second inverter near the new loads gives the source's polarity.
def via_landings(net, box):
    found = []
    wire = net.getWire()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            via = shape.getTechVia() if shape.isVia() else None
            if via is None or via.getBottomLayer().getName() != "Metal1":
                continue
            x, y = piece.point.getX(), piece.point.getY()
            if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax():
                for via_box in via.getBoxes():
                    if via_box.getTechLayer().getName() == "Metal1":
                        found.append((x + via_box.xMin(), y + via_box.yMin(), x + via_box.xMax(), y + via_box.yMax(), x, y))
    return found


anchored = set()


def anchor_inverter(source, index):
    master = db.findMaster("sg13g2_inv_1")
    pin_box = [box for mpin in master.findMTerm("A").getMPins() for box in mpin.getGeometry()][0]
    for footprint, _, pins in gone_inputs:
        for pin_name, (net_name, pin_bbox) in pins.items():
            if net_name != source.getName():
                continue
            for landing in via_landings(source, pin_bbox):
                for row in rows:
                    row_box = row.getBBox()
                    if row_box.yMin() != footprint.yMin():
                        continue
                    offset = row_box.xMin()
                    for x in range(footprint.xMin(), footprint.xMax() - master.getWidth() + 1, site_width):
                        for flipped in (False, True):
                            ax0 = x + (master.getWidth() - pin_box.xMax() if flipped else pin_box.xMin())
                            ax1 = x + (master.getWidth() - pin_box.xMin() if flipped else pin_box.xMax())
                            if str(row.getOrient()) == "MX":
                                ay0 = footprint.yMin() + master.getHeight() - pin_box.yMax()
                                ay1 = footprint.yMin() + master.getHeight() - pin_box.yMin()
                            else:
                                ay0, ay1 = footprint.yMin() + pin_box.yMin(), footprint.yMin() + pin_box.yMax()
                            if not (ax0 <= landing[0] and landing[2] <= ax1 and ay0 <= landing[1] and landing[3] <= ay1):
                                continue
                            inverter = odb.dbInst.create(block, master, f"{PREFIX}anchor_{index}")
                            orient = str(row.getOrient())
                            if flipped:
                                orient = {"R0": "MY", "MX": "R180"}[orient]
                            inverter.setOrient(orient)
                            inverter.setLocation(x, footprint.yMin())
                            inverter.setPlacementStatus("PLACED")
                            state = row_state[row_key(row)]
                            first = (x - offset) // site_width - row_first[row_key(row)]
                            for site in range(first, first + master.getWidth() // site_width):
                                if 0 <= site < len(state):
                                    state[site] = 2
                            anchored.add((source.getName(), landing[4], landing[5]))
                            return inverter, pins
    return None, None


anchors = 0
buffers = 0
for net in sorted(source_loads):
    choices = equivalents(source_net[net])
    if all(uses_upper(choice) for choice in choices):
        anchors += 1
        inverter, pins = anchor_inverter(source_net[net], anchors)
        if inverter is None:
            fail(f"{source_net[net].getName()} runs on Metal5 and no removed gate's landing takes an inverter")
        added.append(inverter.getName())
        inverter.findITerm("A").connect(source_net[net])
        inverted = odb.dbNet.create(block, f"{PREFIX}anchor_net_{anchors}")
        inverter.findITerm("Y").connect(inverted)
        again = odb.dbInst.create(block, db.findMaster("sg13g2_inv_1"), f"{PREFIX}anchor_again_{anchors}")
        added.append(again.getName())
        points = [center(iterm.getInst()) for iterm in source_loads[net]]
        place_on_fillers(again, sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        remove_fillers_under(again)
        again.findITerm("A").connect(inverted)
        restored = odb.dbNet.create(block, f"{PREFIX}anchor_again_net_{anchors}")
        again.findITerm("Y").connect(restored)
        for iterm in source_loads[net]:
            iterm.connect(restored)
        new_net[f"anchor_{anchors}"] = restored
        changed_nets.update((inverted.getName(), restored.getName()))
        # the removed gate's other inputs leave stubs that may reach the inverter
        for pin_name, (net_name, _) in pins.items():
            other = block.findNet(net_name)
            if other is not None and other != source_net[net] and other.getName() not in changed_nets:
                if uses_upper(other):
                    fail(f"{net_name} runs on Metal5 and ends under the inverter for {source_net[net].getName()}")
                changed_nets.add(other.getName())
        print(f"eco_patch: {source_net[net].getName()} keeps its wiring; {inverter.getName()} sits on its "
              f"landing at {inverter.getLocation()}")
        continue
    room = {choice.getName(): FANOUT - len(sinks(choice)) for choice in choices}
    loads = sorted(source_loads[net], key=lambda item: item.getInst().getName())
    if len(loads) > sum(max(0, value) for value in room.values()):
        groups = [loads[index:index + FANOUT - 2] for index in range(0, len(loads), FANOUT - 2)]
        loads = []
        for group in groups:
            buffers += 1
            buffer = odb.dbInst.create(block, db.findMaster("sg13g2_buf_2"), f"{PREFIX}fanout_{buffers}")
            added.append(buffer.getName())
            points = [center(iterm.getInst()) for iterm in group]
            place_on_fillers(buffer, sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            remove_fillers_under(buffer)
            fanout_net = odb.dbNet.create(block, f"{PREFIX}fanout_net_{buffers}")
            buffer.findITerm("X").connect(fanout_net)
            changed_nets.add(fanout_net.getName())
            for iterm in group:
                iterm.connect(fanout_net)
            moved = 0
            if sum(max(0, value) for value in room.values()) == 0:
                # A full tree gives the new buffer two of its source's
                # loads, the two nearest, which frees a pin for the buffer.
                full = source_net[net]
                bx, by = center(buffer)
                nearest = sorted(sinks(full), key=lambda item: abs(center(item.getInst())[0] - bx)
                                 + abs(center(item.getInst())[1] - by))[:2]
                for iterm in nearest:
                    moved_from = iterm.getInst().getName()
                    iterm.disconnect()
                    iterm.connect(fanout_net)
                    moved += 1
                    print(f"eco_patch: {moved_from} moves from {full.getName()} to {fanout_net.getName()}")
                room[full.getName()] += moved
                changed_nets.add(full.getName())
            loads.append(buffer.findITerm("A"))
            print(f"eco_patch: {buffer.getName()} drives {len(group)} new and {moved} moved loads "
                  f"of {source_net[net].getName()}")
        if len(loads) > sum(max(0, value) for value in room.values()):
            fail(f"no room on {source_net[net].getName()} or its buffers for {len(loads)} buffers")
    for iterm in loads:
        x, y = center(iterm.getInst())

        def distance(choice):
            driver_pin = choice.getFirstOutput()
            dx, dy = center(driver_pin.getInst()) if driver_pin else (x, y)
            return abs(dx - x) + abs(dy - y)

        choice = min((choice for choice in choices if room[choice.getName()] > 0),
                     key=lambda item: (uses_upper(item), distance(item)))
        if uses_upper(choice):
            print(f"eco_patch: {choice.getName()} runs on Metal5 and is routed again for {iterm.getInst().getName()}")
        iterm.connect(choice)
        room[choice.getName()] -= 1
        changed_nets.add(choice.getName())


# Chains as they stand: flops in order from each scan input
def loads_through_buffers(net):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if re.match(r"^sg13g2_(buf|dlygate)", inst.getMaster().getName()):
            found += loads_through_buffers(inst.findITerm("X").getNet())
        else:
            found.append(iterm)
    return found


def trace_chains():
    chains = []
    for chain in range(4):
        pad = block.findInst(f"u_pad_scan_in_{chain}")
        net = pad.findITerm("p2c").getNet()
        flops = []
        while net is not None and len(flops) < 100000:
            following = None
            for iterm in loads_through_buffers(net):
                if iterm.getMTerm().getName() == "SCD":
                    following = iterm.getInst()
            if following is None:
                break
            flops.append(following)
            net = following.findITerm("Q").getNet()
        chains.append(flops)
    return chains


chains = trace_chains()
lengths = [len(chain) for chain in chains]
print(f"eco_patch: chains before {lengths}")
chain_of = {}
for index, chain in enumerate(chains):
    for position_in_chain, flop in enumerate(chain):
        chain_of[flop.getName()] = (index, position_in_chain)

# The chains run in bands across the die, and only chain 2 passes the
# result port. The new flops go into it, each ahead of the nearest chain
# flop, and then single flops move to the next band where two chains meet
# (2 to 3, 2 to 1, 1 to 0), so that every chain grows by two.
reset_nets = {inst_of(target).findITerm("RESET_B").getNet() for target in old_registers}
enable_nets = {inst_of(target).findITerm("SCE").getNet() for target in old_registers}
clock_nets = set()
for inst in block.getInsts():
    name = inst.getName()
    if name.startswith(f"{HIER}/") and inst.findITerm("CLK") is not None and not name.startswith(f"{HIER}/res_"):
        if inst.findITerm("CLK").getNet() is not None:
            clock_nets.add(inst.findITerm("CLK").getNet())


def nearest_with_room(nets, x, y):
    best = None
    for net in nets:
        if len(sinks(net)) >= FANOUT:
            continue
        for iterm in sinks(net):
            cx, cy = center(iterm.getInst())
            cost = abs(cx - x) + abs(cy - y)
            if best is None or cost < best[0]:
                best = (cost, net)
    return best[1] if best else None


centers = {}


def cached_center(inst):
    name = inst.getName()
    if name not in centers:
        centers[name] = center(inst)
    return centers[name]


def distance(first, second):
    (ax, ay), (bx, by) = cached_center(first), cached_center(second)
    return abs(ax - bx) + abs(ay - by)


def rising(flop):
    return clock_inversions(flop.findITerm("CLK")) % 2 == 0


def clock_inversions(iterm):
    count = 0
    net = iterm.getNet()
    while net is not None:
        output = net.getFirstOutput()
        if output is None:
            break
        inst = output.getInst()
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_inv_"):
            count += 1
            net = inst.findITerm("A").getNet()
        elif master.startswith("sg13g2_buf_"):
            net = inst.findITerm("A").getNet()
        elif master.startswith("sg13g2_mux2_"):
            net = inst.findITerm("A0").getNet()
        elif master.startswith("sg13g2_slgcp_"):
            net = inst.findITerm("CLK").getNet()
        else:
            break
    return count


used = set()


def best_gap(chain, flop, reach=None):
    """The consecutive pair of a chain nearest a flop, the later one rising."""
    best = None
    x, y = cached_center(flop)
    for index in range(8, len(chain)):
        before, after = chain[index - 1], chain[index]
        ax, ay = cached_center(after)
        if reach is not None and abs(ax - x) + abs(ay - y) > reach:
            continue
        if before.getName() in used or after.getName() in used:
            continue
        cost = distance(before, flop) + distance(flop, after)
        if best is None or cost < best[0]:
            if rising(after):
                best = (cost, index)
    return best


def insert(chain_index, index, flop):
    """Puts a flop ahead of position index of a chain."""
    after = chains[chain_index][index]
    scan_in = after.findITerm("SCD")
    feed = scan_in.getNet()
    scan_in.disconnect()
    flop.findITerm("SCD").connect(feed)
    scan_in.connect(flop.findITerm("Q").getNet())
    changed_nets.update((feed.getName(), flop.findITerm("Q").getNet().getName()))
    used.update((chains[chain_index][index - 1].getName(), after.getName(), flop.getName()))
    chains[chain_index].insert(index, flop)


def take_out(chain_index, index):
    """Takes a flop out of a chain; its follower takes the flop's own scan input."""
    flop, after = chains[chain_index][index], chains[chain_index][index + 1]
    feed = flop.findITerm("SCD").getNet()
    flop.findITerm("SCD").disconnect()
    scan_in = after.findITerm("SCD")
    old = scan_in.getNet()
    scan_in.disconnect()
    scan_in.connect(feed)
    changed_nets.update((feed.getName(), old.getName()))
    if not sinks(old) and old != flop.findITerm("Q").getNet():
        dead_scan_nets.append(old)
    used.update((chains[chain_index][index - 1].getName(), after.getName(), flop.getName()))
    del chains[chain_index][index]
    return flop


dead_scan_nets = []
plan = {2: 8}
stitched = []
for name in sorted(new_registers):
    flop = created[name]
    x, y = center(flop)
    clock = nearest_with_room(clock_nets, x, y)
    reset = nearest_with_room(reset_nets, x, y)
    enable = nearest_with_room(enable_nets, x, y)
    if clock is None or reset is None or enable is None:
        fail(f"no clock leaf, reset or scan enable net with room for {name}")
    flop.findITerm("CLK").connect(clock)
    flop.findITerm("RESET_B").connect(reset)
    flop.findITerm("SCE").connect(enable)
    changed_nets.update((clock.getName(), reset.getName(), enable.getName()))
    stitched.append(flop)
for flop in stitched:
    choices = [(best_gap(chains[index], flop), index) for index, count in plan.items() if count > 0]
    choices = [(gap, index) for gap, index in choices if gap is not None]
    if not choices:
        fail(f"no chain gap for {flop.getName()}")
    (cost, position_in_chain), chain_index = min(choices, key=lambda item: item[0][0])
    insert(chain_index, position_in_chain, flop)
    plan[chain_index] -= 1
    print(f"eco_patch: {flop.getName()} into chain {chain_index} at {position_in_chain} "
          f"({cost / dbu:.1f} um of scan wire), clock {flop.findITerm('CLK').getNet().getName()}")

# single flops one band down, where the chains meet
for source_chain, target_chain, count in ((2, 3, 2), (2, 1, 4), (1, 0, 2)):
    target_box = [cached_center(flop) for flop in chains[target_chain]]
    low = min(y for _, y in target_box) - 60 * dbu
    high = max(y for _, y in target_box) + 60 * dbu
    for _ in range(count):
        best = None
        for index in range(8, len(chains[source_chain]) - 1):
            if not low <= cached_center(chains[source_chain][index])[1] <= high:
                continue
            flop = chains[source_chain][index]
            before, after = chains[source_chain][index - 1], chains[source_chain][index + 1]
            if {flop.getName(), before.getName(), after.getName()} & used or not rising(flop):
                continue
            if flop.getName().startswith(PREFIX) or flop in stitched:
                continue
            gap = best_gap(chains[target_chain], flop, reach=100 * dbu)
            if gap is None:
                continue
            cost = gap[0] + distance(before, after)
            if best is None or cost < best[0]:
                best = (cost, index, gap[1])
        if best is None:
            fail(f"no flop of chain {source_chain} can move to chain {target_chain}")
        cost, index, position_in_chain = best
        flop = take_out(source_chain, index)
        insert(target_chain, position_in_chain, flop)
        print(f"eco_patch: {flop.getName()} moves from chain {source_chain} to {target_chain} "
              f"({cost / dbu:.1f} um of scan wire)")
for net in dead_scan_nets:
    fail(f"scan net {net.getName()} is left without loads")
counts = [len(chain) for chain in chains]

chains = trace_chains()
lengths = [len(chain) for chain in chains]
print(f"eco_patch: chains after {lengths}")
if max(lengths) - min(lengths) > 1 or sum(lengths) != sum(counts):
    fail(f"chains unbalanced or broken: {lengths}")

# New nets over the fanout limit
# The patched synthesis leaves a few nets with ten loads, which the release
# flow's repair would split after placement, and a stitched check flop
# gains a scan load. A new buffer takes the loads farthest from the driver.
for name in sorted(new_net):
    net = new_net[name]
    while len(sinks(net)) > FANOUT:
        dx, dy = center(net.getFirstOutput().getInst())
        loads = sorted(sinks(net), key=lambda item: -(abs(center(item.getInst())[0] - dx)
                                                      + abs(center(item.getInst())[1] - dy)))
        group = loads[:min(FANOUT, len(sinks(net)) - FANOUT + 1)]
        buffers += 1
        buffer = odb.dbInst.create(block, db.findMaster("sg13g2_buf_2"), f"{PREFIX}fanout_{buffers}")
        added.append(buffer.getName())
        points = [center(iterm.getInst()) for iterm in group]
        place_on_fillers(buffer, sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        remove_fillers_under(buffer)
        fanout_net = odb.dbNet.create(block, f"{PREFIX}fanout_net_{buffers}")
        buffer.findITerm("X").connect(fanout_net)
        for iterm in group:
            iterm.disconnect()
            iterm.connect(fanout_net)
        buffer.findITerm("A").connect(net)
        changed_nets.add(fanout_net.getName())
        print(f"eco_patch: {buffer.getName()} takes {len(group)} of the loads of {net.getName()}")
over = [net.getName() for net in block.getNets() if net.getName() in changed_nets and len(sinks(net)) > FANOUT
        and net.getSigType() == "SIGNAL"]
if over:
    fail(f"nets over the fanout limit: {over[:5]}")

# Nets that only lost pins of removed gates
# Their vias still land where the gates' pins were, and a via's own Metal1
# is under the minimum area (the second rehearsal's sign-off found 58 such
# landings). Such a net is routed again, unless it runs on Metal5 or above:
# then its wiring stays and gets a Metal1 patch the shape of the removed
# pin at each landing, which is the metal that stood there before.
metal1 = db.getTech().findLayer("Metal1")
patched = []
for name in sorted(lost_pins - changed_nets):
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        continue
    if not uses_upper(net):
        changed_nets.add(name)
        continue
    patches_added = 0
    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    for footprint, pin_rects, pins in gone_inputs:
        for pin_name, (net_name, pin_bbox) in pins.items():
            if net_name != name:
                continue
            for landing in via_landings(net, pin_bbox):
                x, y = landing[4], landing[5]
                if (name, x, y) in anchored:
                    continue
                rect = next((rect for rect in pin_rects.get(pin_name, ())
                             if rect.xMin() <= x <= rect.xMax() and rect.yMin() <= y <= rect.yMax()), None)
                if rect is None:
                    fail(f"{name}: no Metal1 of the removed pin {pin_name} under its via at ({x}, {y})")
                encoder.newPath(metal1, "ROUTED")
                encoder.addPoint(x, y)
                encoder.addRect(rect.xMin() - x, rect.yMin() - y, rect.xMax() - x, rect.yMax() - y)
                patches_added += 1
    encoder.end()
    if patches_added:
        patched.append(name)
        print(f"eco_patch: {name} keeps its wiring, with {patches_added} Metal1 patches where removed pins were")

# Power pins, fillers in the gaps, and a placement check
tcl("global_connect")
tcl("filler_placement -prefix ECO_FILL_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}")
for inst in block.getInsts():
    if inst.getName().startswith("ECO_FILL_"):
        added.append(inst.getName())
tcl("global_connect")
tcl(f"check_placement -verbose -report_file_name {out_dir}/eco_placement.rpt")

# Unconnected pins on new cells fail the ECO
for name, inst in created.items():
    for iterm in inst.getITerms():
        if iterm.getNet() is None and iterm.getMTerm().getSigType() not in ("POWER", "GROUND"):
            fail(f"{inst.getName()}/{iterm.getMTerm().getName()} is unconnected")

# Outputs
changed_nets = sorted(name for name in changed_nets if block.findNet(name) is not None)
upper = [name for name in changed_nets if uses_upper(block.findNet(name))]
print(f"eco_patch: {len(upper)} nets to route ran on Metal5 or above: {upper}")
with open(f"{out_dir}/eco_nets.txt", "w") as handle:
    handle.write("".join(f"{name}\n" for name in changed_nets))
with open(f"{out_dir}/eco_removed_cells.txt", "w") as handle:
    handle.write("".join(f"{name} {master}\n" for name, master in removed))
with open(f"{out_dir}/eco_added_cells.txt", "w") as handle:
    handle.write("".join(f"{name}\n" for name in added))
with open(f"{out_dir}/eco_new_sinks.txt", "w") as handle:
    handle.write("".join(f"{flop.getName()} {flop.findITerm('CLK').getNet().getName()}\n" for flop in stitched))
# every new flop found a leaf with room, so no leaf buffer is added
with open(f"{out_dir}/eco_leaf_buffers.txt", "w") as handle:
    pass
with open(f"{out_dir}/eco_removed_nets.txt", "w") as handle:
    handle.write("".join(f"{name}\n" for name in removed_nets))
with open(f"{out_dir}/eco_patched_nets.txt", "w") as handle:
    handle.write("".join(f"{name}\n" for name in patched))
with open(f"{out_dir}/eco_scan_chains.txt", "w") as handle:
    for index, chain in enumerate(chains):
        handle.write(f"Scan chain {index}: {len(chain)} flops, ends at {chain[-1].getName()}\n")
print(f"eco_patch: {len(changed_nets)} nets to route, {len(removed)} cells removed "
      f"({sum(1 for _, master in removed if master in FILLERS)} fillers), {len(added)} added")
tcl(f"write_db {out_dir}/5_3_patch.odb")
tcl(f"write_def {out_dir}/5_3_patch.def")
