import re
import time

import pya

# Activ and GatPoly fill, and Metal2 and Metal5 fill in the density reserves
# The kit's Activ and GatPoly fill works on the flattened device layers and takes
# over half an hour on this die, so fill goes wherever no cell stands, with the
# cell outlines as the keep-out. The reserves are the routing blockages that the
# grid stage leaves free of wires. This runs before the kit's metal fill, which
# then keeps its distance from these bars.
layout = pya.Layout()
layout.read(input_file)
start = time.time()


def progress(step):
    print(f"{time.time() - start:6.0f} s {step}", flush=True)


top = layout.cell("tsi24")
um = 1.0 / layout.dbu


def layer(number, datatype):
    return layout.layer(number, datatype)


def flat(number, datatype):
    region = pya.Region(top.begin_shapes_rec(layer(number, datatype)))
    region.merge()
    return region


def pattern(name, number, tile, footprint):
    cell = layout.create_cell(name)
    cell.shapes(layer(number, 22)).insert(pya.DBox(*tile))
    return cell.cell_index(), pya.DBox(0, 0, *footprint).to_itype(layout.dbu)


def fill(region, cell_index, footprint):
    top.fill_region(region, cell_index, footprint, None)


# fill area inside the seal ring
seal = flat(39, 0)
inside = seal.holes()
inside.merge()

# every placed cell's outline, 2 um wider
keep_out = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA") or "FILL" in name.upper() or "seal" in name.lower():
        continue
    keep_out.insert(instance.bbox())
keep_out.merge()
keep_out.size(int(2.0 * um))
free = inside - keep_out
progress("keep-out")

# Activ 3.4 um squares at 5 um, GatPoly 5 x 1.4 um bars at 6 x 2.5 um
activ_cell, activ_box = pattern("tsi24_activ_fill", 1, (0.8, 0.8, 4.2, 4.2), (5.0, 5.0))
gatpoly_cell, gatpoly_box = pattern("tsi24_gatpoly_fill", 5, (0.5, 0.55, 5.5, 1.95), (6.0, 2.5))
fill(free, activ_cell, activ_box)
fill(free, gatpoly_cell, gatpoly_box)
progress("Activ and GatPoly")

# bars of at most 4.5 um, 0.5 um inside each reserve
reserve = re.compile(r"-\s+LAYER\s+(Metal2|Metal5)\b.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
units = None
bars = {"Metal2": 0, "Metal5": 0}
with open(def_file) as design:
    for line in design:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = reserve.search(line)
        if not match:
            continue
        name = match.group(1)
        x0, y0, x1, y1 = (int(v) / units for v in match.groups()[1:])
        shapes = top.shapes(layer(10 if name == "Metal2" else 67, 22))
        along_y = (y1 - y0) > (x1 - x0)
        first, last = (y0, y1) if along_y else (x0, x1)
        side_low, side_high = (x0 + 0.5, x1 - 0.5) if along_y else (y0 + 0.5, y1 - 0.5)
        position = first + 0.5
        while position + 1.0 <= last - 0.5:
            stop = min(position + 4.5, last - 0.5)
            if along_y:
                shapes.insert(pya.DBox(side_low, position, side_high, stop))
            else:
                shapes.insert(pya.DBox(position, side_low, stop, side_high))
            bars[name] += 1
            position = stop + 0.6
progress("Metal2 and Metal5 reserves")

die = top.bbox().area() / um / um
print(f"free area {free.area() / um / um / 1e6:.3f} mm2 outside the cells")
for name, number in (("Metal2", 10), ("Metal5", 67)):
    print(f"{name} reserve bars {bars[name]}")
for name, number in (("Activ", 1), ("GatPoly", 5)):
    drawn = flat(number, 22).area() / um / um
    print(f"{name} fill {drawn / 1e6:.3f} mm2, {100 * drawn / die:.1f}% of the die")
layout.write(output_file)
