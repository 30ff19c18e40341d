import multiprocessing
import sys
import time

import klayout.db as db

# Metal2 and Metal5 fill
# The kit's fill keeps its tiles 1.5 to 2 um apart on a fixed grid and few of
# them fit between routed wires, so its Metal2 and Metal5 fill is replaced by
# shapes at the filler rules' spacing.
SPACE = 0.42

# Fill along the seal ring's 45 degree corners can fall off the 5 nm grid and is
# snapped to it, so the gaps between separate arrays and to metal are 5 nm wider.
GRID = 0.005
MARGIN = SPACE + GRID
TILE = 240.0

# squares at a pitch too tight for a bar between them, sparser on Metal5 to keep
# it under the chip's 60% maximum
LAYERS = {
    "metal2": {"number": 10, "vertical": True, "square": (3.5, 5.0), "macros": True},
    "metal5": {"number": 67, "vertical": False, "square": (2.5, 4.3), "macros": False},
}
BARS = (5.0, 3.0, 2.0, 1.0)

layout = None
top = None
inside = None


def start_worker(input_file):
    global layout, top, inside
    layout = db.Layout()
    layout.read(input_file)
    top = layout.cell("tsi24")
    seal = flat_region(39, 0, top.dbbox())
    inside = seal.holes()
    inside.merge()


def flat_region(number, datatype, box):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec_overlapping(index, box))


def um(value):
    return int(round(value / layout.dbu))


def patterns(name, spec):
    # (key, box, row step, column step) in um, for each pass
    size, pitch = spec["square"]
    passes = [(f"{name}_square", (0, 0, size, size), (pitch, 0), (0, pitch))]
    for length in BARS:
        width, height = (1.0, length) if spec["vertical"] else (length, 1.0)
        passes.append((f"{name}_bar{length:.0f}", (0, 0, width, height), (width + SPACE, 0), (0, height + SPACE)))
    return passes


def fill_tile(task):
    index, box = task
    dbox = db.DBox(*box)
    # tiles kept MARGIN apart
    inset = MARGIN / 2 + GRID / 2
    area = db.Region(dbox.enlarged(-inset, -inset).to_itype(layout.dbu)) & inside
    search = dbox.enlarged(2.0, 2.0)
    scratch = db.Layout()
    scratch.dbu = layout.dbu
    cell = scratch.create_cell("tile")
    placed = []
    for name, spec in LAYERS.items():
        number = spec["number"]
        metal = flat_region(number, 0, search) + flat_region(number, 2, search)
        blocked = metal.sized(um(MARGIN))
        for datatype in (23, 24):
            blocked += flat_region(number, datatype, search)
        blocked += flat_region(160, 0, search)
        blocked += flat_region(26, 0, search).sized(um(1.0))
        if spec["macros"]:
            for instance in top.each_overlapping_inst(search):
                if instance.cell.name.startswith("RM_IHPSG13_"):
                    blocked.insert(instance.bbox())
        free = area - blocked
        for key, shape, row, column in patterns(name, spec):
            if free.is_empty():
                break
            pattern = scratch.create_cell(key)
            remaining = db.Region()
            cell.fill_region(free, pattern.cell_index(), db.DBox(*shape).to_itype(layout.dbu),
                             db.DVector(*row).to_itype(layout.dbu), db.DVector(*column).to_itype(layout.dbu),
                             None, remaining, db.Vector(um(MARGIN), um(MARGIN)), None)
            free = remaining.merged()
        # Separate gaps get their own pattern origin, and two arrays from gaps that
        # meet can end up under SPACE apart, so the later array of such a pair is dropped.
        shapes = {key: db.DBox(*shape).to_itype(layout.dbu) for key, shape, *rest in patterns(name, spec)}
        arrays = []
        for instance in cell.each_inst():
            array = instance.cell_inst
            x, y = (um(GRID) * round(value / um(GRID)) for value in (array.trans.disp.x, array.trans.disp.y))
            arrays.append((instance.cell.name, x, y, array.a.x, array.a.y, array.b.x, array.b.y, array.na, array.nb))
        boxes = []
        for owner, (key, x, y, ax, ay, bx, by, na, nb) in enumerate(arrays):
            for i in range(max(na, 1)):
                for j in range(max(nb, 1)):
                    boxes.append((shapes[key].moved(x + i * ax + j * bx, y + i * ay + j * by), owner))
        dropped = set()
        for pair in db.Region([box for box, owner in boxes]).space_check(um(SPACE)).each():
            touching = sorted({owner for box, owner in boxes
                               if box.touches(pair.first.bbox()) or box.touches(pair.second.bbox())})
            dropped.update(touching[1:])
        placed += [array for k, array in enumerate(arrays) if k not in dropped]
        cell.clear_insts()
    return index, placed


def main():
    input_file, output_file = sys.argv[1], sys.argv[2]
    jobs = int(sys.argv[3]) if len(sys.argv) > 3 else 4
    start = time.time()
    start_worker(input_file)
    if inside.is_empty():
        sys.exit(f"metal_fill: no seal ring (39/0) in {input_file}")

    # the kit's Metal2 and Metal5 fill
    emptied = []
    for spec in LAYERS.values():
        index = layout.find_layer(spec["number"], 22)
        if index is None:
            continue
        for cell in layout.each_cell():
            if not cell.shapes(index).is_empty():
                cell.shapes(index).clear()
                if cell.is_empty():
                    emptied.append(cell.cell_index())
    layout.delete_cells(emptied)
    print(f"{time.time() - start:6.0f} s removed the kit's Metal2 and Metal5 fill ({len(emptied)} cells)", flush=True)

    # tiles filled in parallel
    die = top.dbbox()
    count = max(1, int(die.width() // TILE) + 1)
    step = die.width() / count
    tasks = []
    for i in range(count):
        for j in range(count):
            tasks.append((len(tasks), (die.left + i * step, die.bottom + j * step,
                                       die.left + (i + 1) * step, die.bottom + (j + 1) * step)))
    with multiprocessing.Pool(jobs, start_worker, (input_file,)) as pool:
        results = sorted(pool.imap_unordered(fill_tile, tasks))
    print(f"{time.time() - start:6.0f} s filled {len(tasks)} tiles", flush=True)

    cells = {}
    for name, spec in LAYERS.items():
        layer = layout.layer(spec["number"], 22)
        for key, shape, *rest in patterns(name, spec):
            cell = layout.create_cell(f"tsi24_{key}_fill")
            cell.shapes(layer).insert(db.DBox(*shape))
            cells[key] = cell.cell_index()
    for index, placed in results:
        for key, x, y, ax, ay, bx, by, na, nb in placed:
            top.insert(db.CellInstArray(cells[key], db.Trans(db.Vector(x, y)),
                                        db.Vector(ax, ay), db.Vector(bx, by), na, nb))

    die_area = top.bbox().area()
    for name, spec in LAYERS.items():
        fill = db.Region(top.begin_shapes_rec(layout.layer(spec["number"], 22)))
        print(f"{name}: fill {fill.area() * layout.dbu ** 2 / 1e6:.3f} mm2 in {fill.count()} shapes, "
              f"{100 * fill.area() / die_area:.1f}% of the die", flush=True)
    layout.write(output_file)
    print(f"{time.time() - start:6.0f} s written", flush=True)


if __name__ == "__main__":
    main()
