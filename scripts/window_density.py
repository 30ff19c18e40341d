"""Metal2 and Metal5 density of 800 um windows at a 400 um step in a GDS.

usage: $PYTHON_EXE scripts/window_density.py GDS [COUNT]

Prints, for each layer, the COUNT (default 10) windows of least density as
PERCENT@X,Y (lower left corner in um), drawn and fill shapes together, the way
the kit's density deck adds them. It is an estimate to compare layouts ahead of
sign-off: it does not run the kit's deck, and it leaves out the deck's extra
windows along the die's upper and right edges. Through scripts/density_probe.sh
on the detail-routed database of the second sign-off run's layout it read
Metal2 23.21% at 400,800 and Metal5 22.26% at 1600,1600, where the deck read
23.24% and 22.19% for the same windows of that run's final GDS.
"""
import sys

import klayout.db as db

LAYERS = {"Metal2": [(10, 0), (10, 22)], "Metal5": [(67, 0), (67, 22)]}
WINDOW, STEP = 800.0, 400.0

layout = db.Layout()
layout.read(sys.argv[1])
count = int(sys.argv[2]) if len(sys.argv) > 2 else 10
top = layout.top_cell()
die = top.dbbox()
for name, layers in LAYERS.items():
    region = db.Region()
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is None:
            sys.exit(f"window_density: no layer {layer}/{datatype} in {sys.argv[1]}")
        region.insert(db.Region(top.begin_shapes_rec(index)))
    region.merge()
    windows = []
    x = die.left
    while x + WINDOW <= die.right + 1e-6:
        y = die.bottom
        while y + WINDOW <= die.top + 1e-6:
            box = db.DBox(x, y, x + WINDOW, y + WINDOW).to_itype(layout.dbu)
            area = (region & db.Region(box)).area() * layout.dbu ** 2
            windows.append((100.0 * area / WINDOW ** 2, x, y))
            y += STEP
        x += STEP
    if not windows:
        sys.exit("window_density: the die is smaller than one window")
    windows.sort()
    print(name, " ".join(f"{d:.2f}@{x:.0f},{y:.0f}" for d, x, y in windows[:count]))
