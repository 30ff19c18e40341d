"""Metal2 and Metal5 density of 800 um windows at a 400 um step in a GDS.

usage: $PYTHON_EXE scripts/window_density.py GDS [COUNT]

Prints, for each layer, the density over the chip, the COUNT (default 6) windows
of least density and the window of most density as PERCENT@X,Y (lower left
corner in um), drawn and fill shapes together. The windows and the chip area
are placed as the kit's density deck places them, with the extra row and column
of windows that end on the chip's upper and right edges, and the chip is the
seal ring's boundary. It is an estimate to compare layouts ahead of sign-off
and does not run the kit's deck. On a GDS of the signoff-4 layout with the kit's
metal fill it read Metal2 23.24% at 400,800 and Metal5 22.15% at 1600,1600, the
deck's figures for those windows.
"""
import sys

import klayout.db as db

LAYERS = {"Metal2": 10, "Metal5": 67}
WINDOW, STEP = 800.0, 400.0


def starts(low, high):
    positions = []
    position = low
    while position + WINDOW <= high + 1e-6:
        positions.append(position)
        position += STEP
    if not positions or positions[-1] + WINDOW < high - 1e-6:
        positions.append(max(low, high - WINDOW))
    return positions


layout = db.Layout()
layout.read(sys.argv[1])
count = int(sys.argv[2]) if len(sys.argv) > 2 else 6
top = layout.top_cell()
boundary = layout.find_layer(39, 4)
chip = db.Region(top.begin_shapes_rec(boundary)) if boundary is not None else db.Region()
if chip.is_empty():
    chip = db.Region(top.bbox())
chip.merge()
box = chip.bbox().to_dtype(layout.dbu)
store = db.DeepShapeStore()
store.threads = 4
for name, number in LAYERS.items():
    region = db.Region()
    for datatype in (0, 22):
        index = layout.find_layer(number, datatype)
        if index is None:
            sys.exit(f"window_density: no layer {number}/{datatype} in {sys.argv[1]}")
        region += db.Region(top.begin_shapes_rec(index), store)
    region = region.merged().flatten()
    windows = []
    for x in starts(box.left, box.right):
        for y in starts(box.bottom, box.top):
            window = db.DBox(x, y, x + WINDOW, y + WINDOW).to_itype(layout.dbu)
            windows.append((100.0 * region.area(window) / window.area(), x, y))
    windows.sort()
    chip_density = 100.0 * (region & chip).area() / chip.area()
    print(f"{name} chip {chip_density:.2f}%",
          "lowest", " ".join(f"{d:.2f}@{x:.0f},{y:.0f}" for d, x, y in windows[:count]),
          "highest", "{:.2f}@{:.0f},{:.0f}".format(*windows[-1]), flush=True)
