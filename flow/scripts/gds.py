"""Stream the final DEF with the kit's cell layouts, the seal ring and fill into one GDS."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from fill_spacing import KeptTiles  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", default="hopeite_chip")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--map", required=True, help="the platform's layer map")
parser.add_argument("--no-fill", action="store_true")
args = parser.parse_args()

started = time.time()


def step(text):
    print(f"[{time.time() - started:6.1f} s] {text}", flush=True)


def fail(text):
    print(f"ERROR: {text}", flush=True)
    sys.exit(1)


# DEF with LEF vias
# The LEF paths are made absolute. KLayout counts a relative one from the
# DEF's folder, and drops a via that it cannot find with only a warning.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.abspath(args.map)
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.dbu = 0.001
layout = db.Layout()
layout.read(args.def_file, options)
if not layout.has_cell(args.top):
    fail(f"the DEF has no cell {args.top}")
step(f"read {args.def_file}")

# Cell layouts
# Every cell but the vias and the top came from LEF. They are emptied and
# take the kit's GDS in their place, merged by name.
top_index = layout.cell(args.top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    layout.read(path)
step(f"read {len(args.gds)} GDS files")

stream = db.Layout()
stream.dbu = layout.dbu
top = stream.create_cell(args.top)
top.copy_tree(layout.cell(args.top))
del layout
dbu = stream.dbu


def um(value):
    return round(value / dbu)


# Stream checks
masters = {instance.cell_index for instance in top.each_inst()}
empty = sorted(stream.cell(index).name for index in masters if stream.cell(index).bbox().empty())
if empty:
    fail(f"{len(empty)} cells have no layout: {', '.join(empty[:8])}")

# Each via that the routing names must come out as a via cell with a cut.
# A via that the reader could not resolve leaves no cell behind.
text = open(args.def_file).read()
routing = text[text.find("\nSPECIALNETS "):]
used = set(re.findall(r"\) ([A-Za-z_][\w.$\[\]]*)", routing)) - {"NEW", "DO", "MASK", "RECT", "VIRTUAL"}
placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        placed[name[4:]] = placed.get(name[4:], 0) + instance.size()
cut_layers = [stream.find_layer(number, 0) for number in (6, 19, 29, 49, 66, 125, 133)]
cut_layers = [layer for layer in cut_layers if layer is not None]
lost = sorted(name for name in used if not placed.get(name))
hollow = sorted(name for name in used if stream.has_cell(f"VIA_{name}")
                and all(stream.cell(f"VIA_{name}").bbox(layer).empty() for layer in cut_layers))
if not used:
    fail("the DEF routing names no via")
if lost or hollow:
    fail(f"vias missing from the stream: {', '.join((lost + hollow)[:8])}")
step(f"{len(used)} kinds of via, {sum(placed.values())} placed, all with cuts")

# Seal ring
# The kit's sealring.py draws the ring in die coordinates. Its metal sits 32
# to 37 um from the die edge, inside the 70 um that the pad ring leaves
# outside the bond pads.
die = top.bbox()
die_match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
if die_match is None:
    fail("the DEF has no rectangular DIEAREA")
def_units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
x0, y0, x1, y1 = (int(value) / def_units for value in die_match.groups())
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
with tempfile.TemporaryDirectory() as folder:
    seal_file = os.path.join(folder, "sealring.gds")
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=os.path.join(kit, "libs.tech/klayout"))
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(kit, "libs.tech/klayout/tech/scripts/sealring.py"),
               "-rd", f"width={x1 - x0}", "-rd", f"height={y1 - y0}", "-rd", f"offset_x={x0}", "-rd", f"offset_y={y0}",
               "-rd", f"output={seal_file}"]
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(seal_file):
        fail(f"sealring.py failed: {result.stderr.strip()[-300:]}")
    seal_layout = db.Layout()
    seal_layout.read(seal_file)
seal_source = seal_layout.cell("sealring")
seal = stream.create_cell("sealring")
seal.copy_tree(seal_source)
offset = [instance.trans for instance in seal_layout.cell("sealring_top").each_inst()][0]
top.insert(db.CellInstArray(seal.cell_index(), offset))

edge_seal = stream.layer(39, 0)
ring = db.Region(seal.begin_shapes_rec(edge_seal)).transformed(offset).merged()
die_box = db.Box(um(x0), um(y0), um(x1), um(y1))
pads = db.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("bondpad"):
        pads.insert(instance.bbox())
if not ring.bbox().inside(die_box):
    fail(f"seal ring {ring.bbox().to_dtype(dbu)} is not inside the die {die_box.to_dtype(dbu)}")
if not (ring & pads.sized(um(20))).is_empty():
    fail("seal ring comes within 20 um of a bond pad")
inner = db.Region()
for polygon in ring.each():
    for hole in range(polygon.holes()):
        inner.insert(db.Polygon(list(polygon.each_point_hole(hole))))
pad_edge = min(min(pad.left - die_box.left, pad.bottom - die_box.bottom, die_box.right - pad.right, die_box.top - pad.top)
               for pad in (polygon.bbox() for polygon in pads.each())) if not pads.is_empty() else 0
step(f"seal ring from {(ring.bbox().left - die_box.left) * dbu:.1f} to {(inner.bbox().left - die_box.left) * dbu:.1f} um "
     f"inside the die edge, bond pads from {pad_edge * dbu:.1f} um")

# Fill
# Fill stays 5 um inside the seal ring. Macros, I/O cells, corners and bond
# pads are kept out by their outlines on every layer that they draw, so we
# never read the memories' bit cells. Standard cells and the routing are
# read shape by shape, and metal fill may sit over a cell where its own
# metal leaves room. The reserved square of the core is filled like the
# rest: the plan keeps it free of cells and signal wires, and fill is
# neither.
base = inner.sized(-um(5.0))
big_cells = set()
big_outlines = {}
cell_outlines = db.Region()
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("VIA_") or cell.cell_index() == seal.cell_index():
        continue
    outline = db.Region(instance.bbox())
    cell_outlines += outline
    if cell.bbox().height() > um(10.0):
        big_cells.add(cell.cell_index())
        big_outlines.setdefault(cell.cell_index(), db.Region())
        big_outlines[cell.cell_index()] += outline
cell_outlines.merge()
step(f"{len(big_cells)} macro, pad and corner masters; {cell_outlines.count()} outline pieces")


def drawn(number):
    """Shapes of one layer outside the macros and pads, flat."""
    layer = stream.find_layer(number, 0)
    if layer is None:
        return db.Region()
    shapes = top.begin_shapes_rec(layer)
    shapes.unselect_cells(list(big_cells))
    return db.Region(shapes)


def big_keepout(numbers, margin):
    region = db.Region()
    for index, outlines in big_outlines.items():
        cell = stream.cell(index)
        if any(stream.find_layer(number, 0) is not None and not cell.bbox(stream.find_layer(number, 0)).empty()
               for number in numbers):
            region += outlines
    return region.sized(um(margin))


def square(pitch, shapes):
    """A pitch x pitch tile, each (layer, size) square centred in it, with its grid set in each piece of room."""
    boxes = [(number, (pitch - size) / 2, (pitch - size) / 2, (pitch + size) / 2, (pitch + size) / 2) for number, size in shapes]
    return (pitch, pitch), (pitch, pitch), None, boxes


def windows(region, size=50.0):
    """The region cut into pieces by a grid of windows 5 nm apart: every piece lies inside the region and
    inside one window, so no two pieces overlap or touch."""
    bbox = region.bbox()
    grid = db.Region()
    x = bbox.left
    while x < bbox.right:
        y = bbox.bottom
        while y < bbox.top:
            grid.insert(db.Box(x, y, min(x + um(size), bbox.right + 1) - um(0.005), min(y + um(size), bbox.top + 1) - um(0.005)))
            y += um(size)
        x += um(size)
    pieces = region & grid
    total = sum(polygon.area() for polygon in pieces.each())
    if total > region.area():
        fail(f"the windows' pieces cover {total * dbu * dbu:.1f} um2, more than the room's {region.area() * dbu * dbu:.1f}")
    return pieces


def fill(region, name, tiles):
    """Tile region with each tile in turn, in what the one before left; returns the first layer's area in um2."""
    area = 0.0
    for at, ((step_x, step_y), (width, height), origin, boxes) in enumerate(tiles):
        if region.is_empty():
            break
        cell = stream.create_cell(f"{name}_FILL_{at}")
        for number, *corners in boxes:
            cell.shapes(stream.layer(number, 22)).insert(db.Box(*map(um, corners)))
        left = db.Region()
        untouched = db.Region()
        # The routed layers leave one polygon with millions of holes, which
        # fill_region scans row by row (21 minutes for Metal2). Cut into
        # windows it takes one, and the tiles lost at the cuts go to the
        # smaller tiles after. Until the eighth run the cut was
        # break_polygons(200, 0), whose pieces of polygons with many holes
        # reached over the holes and over one another: on Metal4 of that
        # run's final database the first pass's pieces covered 5,079 um2
        # more than the room and overlapped by 5,555 um2, and the second
        # pass's by 78,101 um2, so that one pass laid two or three grids of
        # tiles over the same place (66 M4Fil.b and 2 M4Fil.a2 markers in
        # the spectra street). A cut by disjoint windows keeps every piece
        # inside the room and apart from the others.
        region = windows(region)
        # fill_region returns the pieces that took no tile at all apart from
        # the rest of those that took some. Until the fifth run they were
        # dropped, so the smaller tiles never reached the routed streets:
        # Metal2 there came to 11 to 15%, and ten 800 um windows stayed under
        # the deck's 25%.
        # A grid on the die's origin left most of the room between the
        # routed wires empty: on a 200 um square of the routed streets it
        # filled 10% of Metal2, against 20% with the grid set in each piece.
        # Tiles of neighbouring pieces can then come closer than the fill
        # spacing, and clear_intruders drops the later of such a pair.
        start = None if origin is None else db.Point(*map(um, origin))
        top.fill_region(region, cell.cell_index(), db.Box(0, 0, um(width), um(height)), db.Vector(um(step_x), 0),
                        db.Vector(0, um(step_y)), start, left, db.Vector(0, 0), untouched)
        left += untouched
        count = sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
        number, x0, y0, x1, y1 = boxes[0]
        area += count * (x1 - x0) * (y1 - y0)
        # What fill_region leaves over can reach under the tiles just placed
        # (2,200 fill-to-fill spacing and 300 fill width markers in the first
        # run), so the next tiles keep the fill spacing from these.
        placed = db.Region()
        for instance in top.each_inst():
            if instance.cell_index == cell.cell_index():
                placed += db.Region(instance.bbox())
        region = left - placed.sized(um(0.42))
    return area


def on_grid(value, step=um(0.005)):
    return int(round(value / step)) * step


def clear_intruders(numbers, name, forbidden, spacing=None, fill_spacing=0.42):
    """Delete every fill tile on these layers that overlaps a keep-out or, sized by spacing, a drawn shape,
    and every later tile that comes within fill_spacing of a tile kept before it."""
    # a store of its own each time, since the layout has changed since the last
    deep = db.DeepShapeStore()
    deep.threads = 4
    tiles = db.Region()
    for number in numbers:
        tiles += db.Region(top.begin_shapes_rec(stream.layer(number, 22)), deep)
    bad = tiles.overlapping(forbidden)
    if spacing is not None:
        for number in numbers:
            layer = stream.find_layer(number, 0)
            if layer is not None:
                shapes = top.begin_shapes_rec(layer)
                shapes.unselect_cells(list(big_cells))
                bad += tiles.overlapping(db.Region(shapes, deep).sized(um(spacing)))
    bad.merge()
    # The tiles are rebuilt, not deleted one by one: each overlap query after
    # a change sorts the top cell's instance tree again (the Metal4 pass had
    # not ended after an hour), and instance references kept across changes
    # went stale (a batch delete left 29 to 789 tiles on drawn metal). Every
    # placement of a fill cell is listed, those whose tile overlaps a bad
    # tile dropped, and the rest placed again one by one in a fresh cell.
    # The fill passes also overlapped one another: in the fourth run the
    # 1 um Metal5 tiles of the third pass sat on 3.2 um tiles of the first,
    # 5,157 of them twice over, and the deck found 7,698 fill width, space
    # and maximum-width markers on Metal2 to Metal5. The cells go in the
    # order of their passes, and within a pass from the bottom row up, so a
    # tile is kept only if it keeps fill_spacing from every tile kept before
    # it, its own pass's included, and a place taken twice is kept once.
    fill_cells = sorted((cell.cell_index() for cell in stream.each_cell() if cell.name.startswith(f"{name}_FILL_")),
                        key=lambda index: int(stream.cell(index).name[len(name) + 6:]))
    placements = {index: [] for index in fill_cells}
    for instance in top.each_inst():
        if instance.cell_index in placements:
            # A grid set in each piece of room puts tiles on any database
            # unit, and the deck wants every shape on 5 nm (the first fill
            # with such grids drew 212,000 off-grid tiles on Metal2 to
            # Metal5). Every tile lies on 5 nm within its cell, so each
            # placement is moved to the nearest 5 nm point.
            placements[instance.cell_index].extend(
                db.Trans(trans.rot, trans.is_mirror(), on_grid(trans.disp.x), on_grid(trans.disp.y))
                for trans in instance.cell_inst.each_trans())
    # Each tile is compared with every tile kept before it, its own pass's
    # included, as it will be drawn: after the 5 nm snap. The eighth run's
    # version compared a pass only with the passes before it, so the tiles
    # of one pass that neighbouring pieces of room had put closer than the
    # fill spacing all stayed. Two tiles too near are those less than the
    # spacing apart in both x and y, so a pair at a diagonal counts by its
    # larger gap, which is stricter than the deck's Euclidean distance
    # (flow/scripts/fill_spacing.py, tested by tests/fill_spacing_test.py).
    kept = KeptTiles(um(fill_spacing), um(10.0))
    removed = 0
    crowded = 0
    for index in fill_cells:
        cell = stream.cell(index)
        outline = cell.bbox()
        unique = sorted({(trans.disp.x, trans.disp.y, trans.rot, trans.is_mirror()): trans
                         for trans in placements[index]}.values(),
                        key=lambda trans: (trans.disp.y, trans.disp.x, trans.rot, trans.is_mirror()))
        removed += len(placements[index]) - len(unique)
        boxes = db.Region()
        boxes.merged_semantics = False
        for trans in unique:
            boxes.insert(outline.transformed(trans))
        doomed = {(box.left, box.bottom, box.right, box.top) for box in (polygon.bbox() for polygon in boxes.overlapping(bad).each())}
        fresh = stream.create_cell(cell.name + "_KEPT")
        fresh.copy_shapes(cell)
        for trans in unique:
            box = outline.transformed(trans)
            if (box.left, box.bottom, box.right, box.top) in doomed:
                removed += 1
                continue
            if not kept.keep((box.left, box.bottom, box.right, box.top)):
                crowded += 1
                removed += 1
                continue
            top.insert(db.CellInstArray(fresh.cell_index(), trans))
        old_name = cell.name
        stream.delete_cell(index)
        fresh.name = old_name
    step(f"{name} fill: {bad.count()} tiles overlapped drawn shapes or keep-outs, {crowded} came too near"
         f" an earlier tile, {removed} removed in all")
    # what stays, as the deck's density reads it
    for number in numbers:
        shapes = db.Region(top.begin_shapes_rec(stream.layer(number, 22)))
        step(f"{name} fill on layer {number}: {shapes.count()} tiles kept, {100 * shapes.area() / die_box.area():.2f}% of the die")
    return removed


# Rows, for the Metal1 fill between the rails
rows = sorted({int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)})
if len(rows) < 2:
    fail("the DEF has fewer than two rows")
row_height = (rows[1] - rows[0]) / def_units
row_origin = rows[0] / def_units

die_area = die_box.area() * dbu * dbu
outside = db.Region(die_box).sized(um(10.0)) - base
if not args.no_fill:
    # Metal1 to Metal5
    # Tiles of 3.4 um (3.2 um on Metal3 to Metal5, which the memories and the
    # grid already make dense) go on a 4.6 um grid, then smaller ones fill what
    # is left. On Metal1 a 1.8 um tile the full height between the rails of a
    # row comes second, because most of the row is filler cells with nothing
    # but rails on Metal1.
    rail_gap = (0.69, row_height - 0.69)
    between_rails = ((2.3, row_height), (2.3, rail_gap[1] - rail_gap[0]), (0.0, row_origin + rail_gap[0]),
                     [(8, 0.25, 0.0, 2.05, rail_gap[1] - rail_gap[0])])
    # Metal2 to Metal4 take larger first tiles and then strips along their
    # routing direction, which fit between the wires: with the same tiles as
    # Metal5, Metal2 reached 31% over the die against the deck's 35%.
    for name, number, first in [("Metal1", 8, 3.4), ("Metal2", 10, 4.0), ("Metal3", 30, 3.8), ("Metal4", 50, 3.8), ("Metal5", 67, 3.2)]:
        room = base - drawn(number).sized(um(0.45)) - big_keepout([number], 1.0)
        tiles = [square(4.6, [(number, first)]), square(2.2, [(number, 1.7)]), square(1.5, [(number, 1.0)])]
        if number == 8:
            tiles.insert(1, between_rails)
        if number in (10, 50):
            tiles.insert(2, ((1.5, 4.6), (1.5, 4.6), None, [(number, 0.25, 0.3, 1.25, 4.3)]))
        if number == 30:
            tiles.insert(2, ((4.6, 1.5), (4.6, 1.5), None, [(number, 0.3, 0.25, 4.3, 1.25)]))
        area = fill(room, name, tiles)
        # The later, smaller tiles go into what fill_region reports as left
        # over, and in the first run to GDS 1,243 of them sat on power vias
        # and wires (21 shorts at sign-off's LVS). Each tile is checked
        # against the keep-out again here.
        clear_intruders([number], name, big_keepout([number], 1.0) + outside, 0.45)
        step(f"{name} fill laid over {100 * area / die_area:.1f}% of the die before the checks above")

    # TopMetal1 and TopMetal2
    for name, number in [("TopMetal1", 126), ("TopMetal2", 134)]:
        room = base - drawn(number).sized(um(3.1)) - big_keepout([number], 5.0)
        area = fill(room, name, [square(10.0, [(number, 7.0)]), square(8.0, [(number, 5.0)])])
        clear_intruders([number], name, big_keepout([number], 5.0) + outside, 3.1)
        step(f"{name} fill laid over {100 * area / die_area:.1f}% of the die before the checks above")

    # Activ and GatPoly fill
    # Front-end fill keeps 2 um off every cell outline, which covers the cells'
    # wells and implants. Each tile is an Activ square under a GatPoly square
    # 0.18 um larger on every side (the end cap of GFil.j), because the die
    # needs 15% GatPoly and the room outside the cells is small.
    room = base - cell_outlines.sized(um(2.0))
    area = fill(room, "Activ", [square(5.0, [(1, 3.4), (5, 3.76)]), square(2.6, [(1, 1.4), (5, 1.76)])])
    clear_intruders([1, 5], "Activ", cell_outlines.sized(um(2.0)) + outside, fill_spacing=0.8)
    step(f"Activ fill laid over {100 * area / die_area:.1f}% of the die before the checks above")

# Output
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.write_context_info = False
stream.write(args.out, options)
step(f"wrote {args.out}")
