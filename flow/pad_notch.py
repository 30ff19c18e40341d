# Closes the TopMetal2 notches where a supply feed strap ends inside a supply
# pad's slotted TopMetal2, in the streamed GDS.
#
# The feeds of flow/pdn.tcl end a fixed depth inside their pad. Where that end
# lies in the pad's slotted fingers and a strap edge misses a slot edge by less
# than the TopMetal2 space of 2.0 um, the pad and the strap leave a pocket
# narrower than the rule between two shapes of the same net (TM2.b). Each such
# pocket is filled with a box over the overlap of the two facing edges, so that
# no new edge is drawn into the slot. The LEF abstracts of the pads do not show
# their slots, so the database cannot see these pockets; the boxes exist in the
# GDS only, on the pad's own net, and are listed in the log.
#
# usage: klayout -b -r flow/pad_notch.py -rd input_file=IN -rd output_file=OUT
import sys
import klayout.db as db

SPACE_UM = 2.0
PADS = ("sg13g2_IOPadVdd", "sg13g2_IOPadVss")

layout = db.Layout()
layout.read(input_file)  # noqa: F821 (set by klayout -rd)
top = layout.top_cell()
dbu = layout.dbu
tm2 = layout.find_layer(134, 0)
if tm2 is None:
    sys.exit("pad_notch: no TopMetal2 (134/0) in " + input_file)  # noqa: F821
space = int(round(SPACE_UM / dbu))

boxes = []
for name in PADS:
    pad = layout.cell(name)
    if pad is None:
        continue
    for inst in top.each_inst():
        if inst.cell_index != pad.cell_index():
            continue
        area = inst.bbox()
        metal = db.Region(top.begin_shapes_rec_touching(tm2, area)).merged()
        for pair in metal.space_check(space).each():
            if not pair.first.bbox().overlaps(area) and not pair.second.bbox().overlaps(area):
                continue
            a, b = pair.first, pair.second
            if a.dy() == 0 and b.dy() == 0:
                lo = max(min(a.x1, a.x2), min(b.x1, b.x2))
                hi = min(max(a.x1, a.x2), max(b.x1, b.x2))
                box = db.Box(lo, min(a.y1, b.y1), hi, max(a.y1, b.y1))
            elif a.dx() == 0 and b.dx() == 0:
                lo = max(min(a.y1, a.y2), min(b.y1, b.y2))
                hi = min(max(a.y1, a.y2), max(b.y1, b.y2))
                box = db.Box(min(a.x1, b.x1), lo, max(a.x1, b.x1), hi)
            else:
                print("pad_notch: left as it is, not two parallel edges:", pair.to_dtype(dbu))
                continue
            if box.width() <= 0 or box.height() <= 0:
                print("pad_notch: left as it is, the facing edges do not overlap:", pair.to_dtype(dbu))
                continue
            boxes.append((name, box))

for name, box in boxes:
    top.shapes(tm2).insert(box)
    print("pad_notch: %s pocket filled on TopMetal2 at %s" % (name, box.to_dtype(dbu)))

# what is left under the space inside the pads after the boxes
left = 0
for name in PADS:
    pad = layout.cell(name)
    if pad is None:
        continue
    for inst in top.each_inst():
        if inst.cell_index != pad.cell_index():
            continue
        metal = db.Region(top.begin_shapes_rec_touching(tm2, inst.bbox())).merged()
        for pair in metal.space_check(space).each():
            if pair.first.bbox().overlaps(inst.bbox()) or pair.second.bbox().overlaps(inst.bbox()):
                left += 1
                print("pad_notch: still under %.1f um: %s" % (SPACE_UM, pair.to_dtype(dbu)))
print("pad_notch: %d pockets filled, %d spaces under %.1f um left inside supply pads" % (len(boxes), left, SPACE_UM))
layout.write(output_file)  # noqa: F821
