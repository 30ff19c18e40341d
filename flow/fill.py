import time

import pya

# Activ and GatPoly fill
# The kit's Activ and GatPoly fill works on the flattened device layers and takes
# over half an hour on this die, so fill goes wherever no cell stands, with the
# cell outlines as the keep-out.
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

die = top.bbox().area() / um / um
print(f"free area {free.area() / um / um / 1e6:.3f} mm2 outside the cells")
for name, number in (("Activ", 1), ("GatPoly", 5)):
    drawn = flat(number, 22).area() / um / um
    print(f"{name} fill {drawn / 1e6:.3f} mm2, {100 * drawn / die:.1f}% of the die")
layout.write(output_file)
