Fill spacing: the Metal4 markers of the eighth run's trial, at their cause
=========================================================================

The hand-finished trial of the eighth run's database (runs/eighth-route.rst)
failed the kit's DRC on fill only: 66 M4Fil.b markers ("Min. Metal4:filler
space = 0.42") and 2 M4Fil.a2 markers ("Max Metal4 filler width 5.0 um"),
all in two spots of the spectra street north of u_spec_0, around (703-709,
1583-1591) um and (759-767, 1856-1870) um. The seventh run's fill had
passed the same deck.

What the markers show
---------------------

The GDS of the trial was read at both spots (every Metal4 fill placement
whose outline meets a 12 um window, with its cell and its origin). Every
tile under a marker is a 1.7 um tile of the second Metal4 pass (cell
Metal4_FILL_1, 2.2 um pitch). Each spot holds two or three grids of that one
pass laid over one another: for example, tiles at (758.985, 1867.825),
(759.180, 1867.905) and (760.725, 1867.745) um, on grids 0.195 um and 0.08
um apart, overlapping by up to 1.5 um. The width markers are the merged
outlines of such stacks (8.5 um across). No drawn Metal4 lies within 0.8 um
of the tiles; the nearest shapes are via landings at x 705.5 to 705.7 um.
The 5 nm snap moves a placement by 2.5 nm at most, so it cannot make
overlaps of this size; it was not the cause here, although it can bring
two tiles 0.42 um apart to 0.415 um.

Two faults of flow/scripts/gds.py gave this:

- The room of each pass was cut by ``break_polygons(200, 0)`` so that
  ``fill_region`` would not scan one polygon with millions of holes. A copy
  of the script run on Metal4 of the trial's final DEF logged the area of
  the pieces: the first pass's pieces summed to 3,811,659 um2 and merged to
  3,806,104 um2 against a room of 3,801,025 um2, so they reached over the
  room's holes and over one another (5,555 um2); the second pass's pieces
  overlapped by 78,101 um2. Each overlapping piece took a grid of its own.
  A test of break_polygons on a square with 3,000 box holes gave disjoint
  pieces, so the fault comes with the shapes of the routed streets; it was
  not traced inside the library.
- ``clear_intruders`` compared each tile only with the tiles kept by the
  passes before its own (``near`` was computed against ``kept`` before any
  tile of the current pass went in), so overlapping tiles of one pass all
  stayed. On other layers the first fault's tiles over holes were caught as
  tiles on drawn metal (7,054 on Metal4 in the trial's log), so the layers
  passed with fewer tiles.

The fix (commits e72d2bc and dd79d04)
-------------------------------------

- The room is cut by a grid of 50 um windows 5 nm apart (``windows`` in
  gds.py). Every piece lies inside the room and inside one window, and the
  script stops if the pieces' area exceeds the room's.
- Each tile, after the 5 nm snap, is compared with every tile kept before
  it, its own pass's included, in the order of the passes and then from the
  bottom row up (flow/scripts/fill_spacing.py). Two tiles are too near when
  they are less than 0.42 um apart in both x and y, which is stricter than
  the deck's Euclidean space at a diagonal. ``make test-fill-spacing`` (in
  ``make ci``) offers ten planted pairs and a row with a second grid over
  it; two planted faults in the comparison make it fail.
- The fill stays in the street: no keep-out was added.

Before and after, on the trial's final database
-----------------------------------------------

Both GDS files were made by the script from the same final DEF of the
eighth run's trial; the "after" file by the fixed script, run by hand with
the finish stage's arguments (its log gives 590 s, against 500 s for the
trial's). The script as moved into fill_spacing.py gave the same layout
(klayout's LayoutDiff on both files).
Tile counts and merged fill area per die were read from each GDS with a
klayout script; the space column is a klayout ``space_check`` of 0.42 um
on each fill layer alone (the deck's rule, as a first look; the deck's own
run is below).

========== ======================= ======================= ==================
layer      tiles before / after    fill density before /   fill pairs under
                                   after (% of the die)    0.42 um, before /
                                                           after
========== ======================= ======================= ==================
Metal1     327,771 / 344,342       20.68 / 19.69           0 / 0
Metal2     312,642 / 326,757       23.91 / 22.97           0 / 0
Metal3     229,819 / 246,781       16.46 / 16.13           0 / 0
Metal4     307,131 / 327,358       23.03 / 22.84           66 / 0
Metal5     457,656 / 491,372       25.79 / 25.50           0 / 0
TopMetal1  40,711 / 43,506         21.93 / 20.18           0 / 0
TopMetal2  39,997 / 41,478         21.57 / 19.52           0 / 0
Activ      52,678 / 56,549         5.54 / 5.13             not read
GatPoly    52,678 / 56,549         6.87 / 6.43             not read
========== ======================= ======================= ==================

After the fix no two fill tiles of a layer touch: on every layer the
merged tile count equals the tile count. The script's log shows no tile
dropped on any layer, against 464, 934, 33,657 and 1,798 dropped on Metal2
to Metal5 before. The windows lose the tiles that would have crossed a
cut, so fill density fell by 0.2 to 2.1 points of the die; the larger
first-pass tiles give way to more small ones.

The kit's DRC on the fixed GDS
------------------------------

The fixed GDS was checked by ``signoff run signoff/hopeite.toml --only drc
-j 6`` with an output folder of its own, in a checkout of commit 3bf612d
whose build folder held the trial's final database, DEF and netlist and
the new GDS (4,922 s). The check passed, 3 of 3 items: no shape of the
database missing from the GDS, no cell differing, and the deck's 863 rules
with density run with no marker (``drc_violations`` 0). The trial's GDS
had failed the same check with 68 markers (66 M4Fil.b, 2 M4Fil.a2). As in
every run, the 1,032 bond-pad markers inside the kit's I/O cells are not
counted by sign-off.

The deck's density table, trial GDS and fixed GDS (drawn shapes and fill
together, % of the die):

========== ============ ============ ==============
layer      before       after        deck's limits
========== ============ ============ ==============
Activ      37.84        37.44        35 to 55
GatPoly    21.22        20.78        at least 15
Metal1     48.36        47.37        35 to 60
Metal2     41.29        40.35        35 to 60
Metal3     50.26        49.93        35 to 60
Metal4     54.73        54.55        35 to 60
Metal5     52.46        52.17        35 to 60
TopMetal1  51.45        49.69        25 to 70
TopMetal2  46.40        44.35        25 to 70
========== ============ ============ ==============

No density window of the deck's tiled check was marked, before or after.
