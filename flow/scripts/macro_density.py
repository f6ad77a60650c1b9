"""Metal1 to Metal5 density of each memory master, read from the kit's layout."""

import os
import sys

import klayout.db as db

LAYERS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]

folder = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/gds")
print("master".ljust(34) + "size (um)".ljust(15) + "".join(name.rjust(8) for name, _ in LAYERS))
for master in sys.argv[1:]:
    layout = db.Layout()
    layout.read(os.path.join(folder, master + ".gds"))
    top = layout.cell(master)
    if top is None:
        sys.exit(f"{master}: no cell of that name in its layout")
    box = top.dbbox()
    area = box.width() * box.height()
    figures = []
    for _, number in LAYERS:
        index = layout.find_layer(number, 0)
        if index is None:
            figures.append("none")
            continue
        shapes = db.Region(top.begin_shapes_rec(index))
        figures.append(f"{100 * shapes.area() * layout.dbu ** 2 / area:.1f}%")
    print(master.ljust(34) + f"{box.width():.1f} x {box.height():.1f}".ljust(15) + "".join(value.rjust(8) for value in figures))
