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


# fill area inside the seal ring, 2 um off its inner edge, where the ring's own
# Activ and pSD stand (GFil.d wants GatPoly fill 1.1 um off them)
seal = flat(39, 0)
inside = seal.holes()
inside.merge()
inside.size(int(-2.0 * um))

# every placed cell's outline, filler cells included, 2 um wider
keep_out = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("VIA", "tsi24_")) or name.endswith("_FILL_CELL") or "seal" in name.lower():
        continue
    keep_out.insert(instance.bbox())
keep_out.merge()
keep_out.size(int(2.0 * um))
free = inside - keep_out
progress("keep-out")

# Activ 3.4 um squares at 4.6 x 4.8 um, GatPoly 5 x 1.4 um bars at 5.8 x 2.2 um
# The two must not overlap, or they form transistors that LVS extracts, so the
# free area is split in 40 um tiles, 9 in 20 for GatPoly, and GatPoly keeps
# 1.1 um from the Activ fill.
activ_cell, activ_box = pattern("tsi24_activ_fill", 1, (0.6, 0.7, 4.0, 4.1), (4.6, 4.8))
gatpoly_cell, gatpoly_box = pattern("tsi24_gatpoly_fill", 5, (0.4, 0.4, 5.4, 1.8), (5.8, 2.2))
tile = int(40 * um)
extent = top.bbox()
gatpoly_tiles = pya.Region()
for i in range(extent.width() // tile + 1):
    for j in range(extent.height() // tile + 1):
        if (i + 2 * j) % 20 < 9:
            gatpoly_tiles.insert(pya.Box(extent.left + i * tile, extent.bottom + j * tile,
                                         extent.left + (i + 1) * tile, extent.bottom + (j + 1) * tile))
gatpoly_tiles.merge()
fill(free - gatpoly_tiles, activ_cell, activ_box)
activ_fill = flat(1, 22)
fill((free & gatpoly_tiles) - activ_fill.sized(int(1.1 * um)), gatpoly_cell, gatpoly_box)
progress("Activ and GatPoly")

die = top.bbox().area() / um / um
print(f"free area {free.area() / um / um / 1e6:.3f} mm2 outside the cells")
for name, number in (("Activ", 1), ("GatPoly", 5)):
    drawn = flat(number, 22).area() / um / um
    print(f"{name} fill {drawn / 1e6:.3f} mm2, {100 * drawn / die:.1f}% of the die")
layout.write(output_file)
