#!/usr/bin/env python3
"""Fill tiles kept apart (flow/scripts/fill_spacing.py): planted pairs.

Each case keeps a first tile, then offers a second; units are nm, the gap is
the fill spacing of 420 nm and the buckets are 10 um, as in the GDS script.
The near pairs are the faults that the eighth run's fill left in the layout:
two grids of one pass over one place, and tiles 415 nm apart after the 5 nm
snap.
"""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "scripts"))
from fill_spacing import KeptTiles  # noqa: E402

TILE = 1700
CASES = [
    # name, second tile's offset from the first (x, y), kept?
    ("the same place twice", (0, 0), False),
    ("a second grid 195 nm and 80 nm off", (195, 80), False),
    ("abutting", (TILE, 0), False),
    ("415 nm apart in x after the snap", (TILE + 415, 0), False),
    ("415 nm apart in y after the snap", (0, TILE + 415), False),
    ("diagonal, 300 nm in x and y", (TILE + 300, TILE + 300), False),
    ("420 nm apart in x", (TILE + 420, 0), True),
    ("420 nm apart in y", (0, TILE + 420), True),
    ("diagonal, 420 nm in x and 100 nm in y", (TILE + 420, TILE + 100), True),
    ("far apart", (20000, 20000), True),
]
# the first tile sits just below a bucket edge, so that pairs cross buckets
ORIGIN = (10000 - TILE - 200, 10000 - TILE - 200)


def box(x, y):
    return (x, y, x + TILE, y + TILE)


failed = 0
for name, (dx, dy), want in CASES:
    kept = KeptTiles(420, 10000)
    if not kept.keep(box(*ORIGIN)):
        print(f"fill spacing: {name}: the first tile was refused")
        failed = 1
        continue
    got = kept.keep(box(ORIGIN[0] + dx, ORIGIN[1] + dy))
    # the same pair offered the other way round
    back = KeptTiles(420, 10000)
    back.keep(box(ORIGIN[0] + dx, ORIGIN[1] + dy))
    got_back = back.keep(box(*ORIGIN))
    verdict = "kept" if got else "dropped"
    if got == want and got_back == want:
        print(f"fill spacing: {name}: {verdict} as expected")
    else:
        print(f"fill spacing: {name}: {verdict} (other order {'kept' if got_back else 'dropped'}), expected {'kept' if want else 'dropped'}")
        failed = 1

# a row of tiles at the pitch of one pass keeps them all, and a second row
# laid over it 195 nm off loses every tile
kept = KeptTiles(420, 10000)
row = [box(ORIGIN[0] + i * 2200, ORIGIN[1]) for i in range(20)]
shifted = [box(ORIGIN[0] + 195 + i * 2200, ORIGIN[1] + 80) for i in range(20)]
first = sum(kept.keep(tile) for tile in row)
second = sum(kept.keep(tile) for tile in shifted)
if first == 20 and second == 0 and kept.count == 20:
    print("fill spacing: a row at the 2.2 um pitch kept whole, a second grid over it dropped whole")
else:
    print(f"fill spacing: row kept {first} of 20, second grid kept {second} of 20 (expected 20 and 0)")
    failed = 1
sys.exit(failed)
