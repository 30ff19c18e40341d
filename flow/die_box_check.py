"""Check that a GDS's top cell spans exactly the die of the DEF.

  python3 flow/die_box_check.py LAYOUT.gds LAYOUT.def

Prints the top cell's box and the die, and exits with status 1 when they differ
by more than one database unit on any edge.
"""
import re
import sys

import klayout.db as kdb

gds_file, def_file = sys.argv[1:3]
units = None
die = None
with open(def_file) as lines:
    for line in lines:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            die = [int(value) / units for value in match.groups()]
            break
if die is None:
    print(f"die box: no DIEAREA in {def_file}")
    sys.exit(1)
layout = kdb.Layout()
layout.read(gds_file)
box = layout.top_cell().dbbox()
edges = [box.left, box.bottom, box.right, box.top]
verdict = all(abs(edge - expected) <= layout.dbu for edge, expected in zip(edges, die))
print("die box: %s, top cell (%.3f %.3f) (%.3f %.3f), die (%.3f %.3f) (%.3f %.3f)"
      % ("pass" if verdict else "FAIL", *edges, *die))
sys.exit(0 if verdict else 1)
