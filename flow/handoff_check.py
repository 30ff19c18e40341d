import re
import sys

import pya as db

gds_file = gds  # noqa: F821, given with -rd
def_file = def_view  # noqa: F821
top_name = design  # noqa: F821
report_file = report  # noqa: F821


def result(line, failed=False):
    line = ("FAIL " if failed else "") + line
    print(line)
    with open(report_file, "a") as out:
        out.write(line + "\n")
    if failed:
        sys.exit(1)


# die from the DEF view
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
    result(f"gds: no DIEAREA in {def_file}", failed=True)

layout = db.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    result(f"gds: {error}", failed=True)

tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    result(f"gds: top cells {tops}, not {top_name}", failed=True)
top = layout.top_cell()

# A cell that is referenced but never drawn reads as a ghost cell.
ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if ghosts:
    result(f"gds: {len(ghosts)} cells without content: {' '.join(ghosts[:5])}", failed=True)

layers = [info for info in layout.layer_infos() if not top.bbox_per_layer(layout.layer(info)).empty()]
box = top.dbbox()
corners = [box.left, box.bottom, box.right, box.top]
if any(abs(edge - expected) > layout.dbu for edge, expected in zip(corners, die)):
    result("gds: top cell spans (%.3f %.3f) (%.3f %.3f), the die (%.3f %.3f) (%.3f %.3f)"
           % (*corners, *die), failed=True)

result("gds %s: top cell %s, %d cells, %d layers drawn, bounding box (%.2f %.2f) (%.2f %.2f) as the die"
       % (gds_file.split("/")[-1], top_name, layout.cells(), len(layers), *corners))
