import math

import pya

# Slits in wide TopMetal1 and TopMetal2
# The kit's rules want a slit in any TopMetal1 or TopMetal2 wider than 30 um
# (Slt.c), outside the pads. On this die only the supply feeds between the pads
# and the core ring are that wide (31.36 to 70 um). Each wide part gets rows of
# slits along its length: 2.8 um wide (Slt.a), 18 um long with 3 um between
# them (at most 20, Slt.b), at least 1 um inside the metal (Slt.f) and 1 um off
# every TopVia1 and TopVia2 cut (Slt.h3, Slt.h4), on the 5 nm grid. The rows
# keep each strip of metal between them under 12 um, so that a feed wider than
# 35 um holds the 6% of slit area that Slt.i asks of it, although its via
# arrays take no slit. The slits are drawn on the slit layers of the GDS
# alone; the database and its extraction keep the whole feed.
layout = pya.Layout()
layout.read(input_file)
top = layout.cell("tsi24")
um = 1.0 / layout.dbu

SLIT_WIDTH = 2.8
SLIT_LENGTH = 18.0
SLIT_GAP = 3.0
MAX_STRIP = 12.0
ENCLOSURE = 1.0
VIA_SPACE = 1.0
GRID = 0.005


def snapped(value):
    return round(value / GRID) * GRID


def flat(number, datatype):
    region = pya.Region(top.begin_shapes_rec(layout.layer(number, datatype)))
    region.merge()
    return region


# the pads (dfpad, 41/0) and the kit's recognition layer (99/0) are left out
# of the rule and take no slit (Slt.e)
pads = flat(41, 0) + flat(99, 0)
pads.merge()
vias = flat(125, 0) + flat(133, 0)
vias.merge()
via_keep_out = vias.sized(int(VIA_SPACE * um))


def wide_parts(metal):
    outside = metal - pads
    return outside.sized(int(-15.0 * um)).sized(int(15.0 * um)) & outside


total = 0
for name, metal_layer, slit_layer in (("TopMetal1", (126, 0), (126, 24)), ("TopMetal2", (134, 0), (134, 24))):
    metal = flat(*metal_layer)
    inner = metal.sized(int(-ENCLOSURE * um))
    slits = pya.Region()
    for part in wide_parts(metal).each():
        box = part.bbox()
        along_x = box.width() >= box.height()
        length = (box.width() if along_x else box.height()) / um
        width = (box.height() if along_x else box.width()) / um
        rows = max(1, math.ceil((width - MAX_STRIP) / (MAX_STRIP + SLIT_WIDTH)))
        strip = (width - rows * SLIT_WIDTH) / (rows + 1)
        for row in range(rows):
            offset = strip * (row + 1) + SLIT_WIDTH * row
            position = 2.0
            while position + SLIT_LENGTH <= length - 2.0:
                across = snapped(offset)
                if along_x:
                    slit = pya.DBox(box.left / um + position, box.bottom / um + across,
                                    box.left / um + position + SLIT_LENGTH, box.bottom / um + across + SLIT_WIDTH)
                else:
                    slit = pya.DBox(box.left / um + across, box.bottom / um + position,
                                    box.left / um + across + SLIT_WIDTH, box.bottom / um + position + SLIT_LENGTH)
                slits.insert(slit.to_itype(layout.dbu))
                position += SLIT_LENGTH + SLIT_GAP
    # off the vias and inside the metal; pieces narrower than a slit are dropped
    slits = (slits - via_keep_out - pads) & inner
    slits = slits.sized(int(-SLIT_WIDTH / 2 * um) + 1).sized(int(SLIT_WIDTH / 2 * um) - 1) & slits
    slits.merge()
    top.shapes(layout.layer(*slit_layer)).insert(slits)
    left = wide_parts(metal - slits)
    for part in left.each():
        print(f"  {name} still wider than 30 um at {part.bbox().to_dtype(layout.dbu)}")
    print(f"{name}: {slits.count()} slits in {wide_parts(metal).count()} wide parts; "
          f"{left.count()} parts still wider than 30 um")
    total += left.count()

layout.write(output_file)
print(f"slits: {total} parts still wider than 30 um")
