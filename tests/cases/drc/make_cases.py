#!/usr/bin/env python3
"""Small GDS layouts on which the strict antenna check and the TM2.bR check must fail or pass."""
import argparse
import os

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)
TOPMETAL2 = (134, 0)


class Case:
    def __init__(self, topcell):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell(topcell)

    def box(self, layer, x1, y1, x2, y2):
        index = self.layout.layer(*layer)
        self.top.shapes(index).insert(db.DBox(x1, y1, x2, y2))

    def square(self, layer, x, y, side):
        self.box(layer, x - side / 2, y - side / 2, x + side / 2, y + side / 2)

    def write(self, path):
        self.layout.write(path)


# 1 x 0.5 um gate, poly led out east to a contact on field oxide at (1.6, 0.75)
def gate(case):
    case.box(ACTIV, 0, 0, 1.0, 1.5)
    case.box(GATPOLY, -0.3, 0.5, 2.0, 1.0)
    case.square(CONT, 1.6, 0.75, 0.16)


# 1 um2 Activ island without poly, contacted at its centre
def diode(case, x, y):
    case.square(ACTIV, x, y, 1.0)
    case.square(CONT, x, y, 0.16)


def antenna_bad(topcell):
    case = Case(topcell)
    gate(case)
    case.box(METAL1, -5, -5, 15, 15)
    return case


def antenna_diode(topcell):
    case = antenna_bad(topcell)
    diode(case, 8.5, 8.5)
    return case


# The 20 x 20 um plate is on Metal2 and the diode reaches the net only
# through a Metal3 strap, so below Metal3 the gate has no protection.
def antenna_high(topcell):
    case = Case(topcell)
    gate(case)
    case.square(METAL1, 1.6, 0.75, 0.5)
    case.square(VIA1, 1.6, 0.75, 0.19)
    case.box(METAL2, -5, -5, 15, 15)
    case.square(VIA2, 10, 10, 0.19)

    diode(case, 30, 10)
    case.square(METAL1, 30, 10, 0.5)
    case.square(VIA1, 30, 10, 0.19)
    case.square(METAL2, 30, 10, 0.5)
    case.square(VIA2, 30, 10, 0.19)
    case.box(METAL3, 9.5, 9.5, 30.5, 10.5)
    return case


# two 10 um wide lines, 100 um long, side by side
def topmetal2_pair(topcell, space):
    case = Case(topcell)
    case.box(TOPMETAL2, 0, 0, 10, 100)
    case.box(TOPMETAL2, 10 + space, 0, 20 + space, 100)
    return case


CASES = {
    "antenna_bad": antenna_bad,
    "antenna_diode": antenna_diode,
    "antenna_high": antenna_high,
    "tm2_bad": lambda topcell: topmetal2_pair(topcell, 3.0),
    "tm2_good": lambda topcell: topmetal2_pair(topcell, 5.0),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("outdir")
    parser.add_argument("--topcell", default="hopeite_chip")
    args = parser.parse_args()

    os.makedirs(args.outdir, exist_ok=True)
    for name, build in CASES.items():
        path = os.path.join(args.outdir, name + ".gds")
        build(args.topcell).write(path)
        print(path)


if __name__ == "__main__":
    main()
