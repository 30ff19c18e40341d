"""Match the gates of the strict antenna probe to macro pins.

Run with the klayout module:
  python3 scripts/antenna_gates.py REPORT.lyrdb LAYOUT.def CELLS.lef OUT.txt GDS...

The probe (scripts/antenna_probe.mk) reports each gate over the cumulative
ratio as the gate's shapes in the top's coordinates, with the cumulative sums
as values. For every gate this script finds the instance that holds it, from
the DEF's components (cell sizes from the LEF, a macro's from its GDS), extracts
that master's own layout from the kit's GDS files (poly, contacts, Metal1 to
Metal4 and their vias, flat, in a window from the gate to the pin edge), probes
the net on the gate's poly and names the pin whose label lies on that net. The output lists one gate
a line (its shapes merged by instance and pin) with its largest cumulative
ratio, the position of one shape, instance, master, pin, the lowest layer whose
rule it breaks and its number of shapes, and ends with the counts. A shape
outside every instance, one whose net reaches no pin label, or one whose
report gives no cumulative ratio is listed as unmatched and makes the script
exit with status 1, as does a report that cannot be read or holds no Ant.b
category.
"""
import re
import sys

import klayout.db as kdb
import klayout.rdb as krdb

# layers that carry a gate's net inside a macro, lowest first (GDS layer, datatype)
LAYERS = [("poly", 5, 0), ("cont", 6, 0), ("m1", 8, 0), ("v1", 19, 0), ("m2", 10, 0),
          ("v2", 29, 0), ("m3", 30, 0), ("v3", 49, 0), ("m4", 50, 0)]
RULE_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
PIN_LABELS = [(10, 25), (8, 25)]  # Metal2 text (the macros' pins), Metal1 text (the cells')
WINDOW = 200.0  # um either side of the gate and above it


def inside_point(shape):
    """a point inside a marker's polygon, in um (its bounding box's centre may lie outside)"""
    region = kdb.Region(shape.to_itype(0.001))
    for trapezoid in region.decompose_trapezoids_to_region().each():
        centre = trapezoid.bbox().center()
        return kdb.DPoint(centre.x * 0.001, centre.y * 0.001)
    return shape.bbox().center()


def read_gates(report_file):
    """gate shapes of the Ant.b and Ant.e markers, each with its largest cumulative ratio"""
    rdb = krdb.ReportDatabase("antenna")
    rdb.load(report_file)
    categories = {}
    for category in rdb.each_category():
        categories[category.rdb_id()] = category.name()
    # the deck writes its categories even when it finds nothing
    if not any(name.startswith("Ant.b") for name in categories.values()):
        sys.exit(f"antenna_gates: {report_file} holds no Ant.b category, so the deck did not run")
    gates = {}
    for item in rdb.each_item():
        rule = categories.get(item.category_id(), "?")
        if not (rule.startswith("Ant.b") or rule.startswith("Ant.e")):
            continue
        shapes = []
        ratio = 0.0
        for value in item.each_value():
            if value.is_polygon():
                shapes.append(value.polygon())
            elif value.is_box():
                shapes.append(kdb.DPolygon(value.box()))
            elif value.is_float() and rdb.tag_name(value.tag_id).startswith("sum_"):
                ratio = max(ratio, value.float())
        for shape in shapes:
            box = shape.bbox()
            key = (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))
            entry = gates.setdefault(key, {"ratio": 0.0, "rules": set(), "box": box,
                                           "inside": inside_point(shape)})
            entry["ratio"] = max(entry["ratio"], ratio)
            entry["rules"].add(rule)
    return gates


def read_components(def_file):
    """(instance, master, x, y, orientation) of every placed component, in um"""
    with open(def_file) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
    placed = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)([^;]*);", section):
        inst, master, rest = match.groups()
        where = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if where:
            placed.append((inst, master, int(where.group(1)) / units, int(where.group(2)) / units,
                           where.group(3)))
    return placed


def load_cells(path, wanted):
    """each wanted cell of a GDS file: its layout, its pin labels and its box"""
    layout = kdb.Layout()
    layout.read(path)
    cells = {}
    for cell in layout.each_cell():
        if cell.name not in wanted:
            continue
        pins = []
        for label_layer in PIN_LABELS:
            index = layout.find_layer(*label_layer)
            if index is None:
                continue
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    pins.append((shape.text_string.replace("<", "[").replace(">", "]"),
                                 kdb.Point(shape.text.x, shape.text.y)))
        # the placement box is the LEF's: origin 0 0, up to the layout's extent
        cells[cell.name] = {"layout": layout, "top": cell, "dbu": layout.dbu, "pins": pins,
                            "width": wanted[cell.name][0] or cell.bbox().right * layout.dbu,
                            "height": wanted[cell.name][1] or cell.bbox().top * layout.dbu}
    return cells


def pin_of_gate(info, lx, ly):
    """the pin whose label shares a net with the poly at (lx, ly), in a flat window
    of the macro that reaches from the gate to the pin edge"""
    layout, dbu = info["layout"], info["dbu"]
    window = kdb.Box(round((lx - WINDOW) / dbu), round(-1 / dbu),
                     round((lx + WINDOW) / dbu), round((ly + WINDOW) / dbu))
    window = window & info["top"].bbox().enlarged(1, 1)
    clip = layout.cell(layout.clip(info["top"].cell_index(), window))
    layout.flatten(clip.cell_index(), -1, True)
    l2n = kdb.LayoutToNetlist(kdb.RecursiveShapeIterator(layout, clip, []))
    regions = {name: l2n.make_layer(layout.layer(layer, datatype), name)
               for name, layer, datatype in LAYERS}
    chain = [name for name, _, _ in LAYERS]
    for name in chain:
        l2n.connect(regions[name])
    for lower, upper in zip(chain, chain[1:]):
        l2n.connect(regions[lower], regions[upper])
    l2n.extract_netlist()
    net = l2n.probe_net(regions["poly"], kdb.Point(round(lx / dbu), round(ly / dbu)))
    found = "-"
    if net is not None:
        for name, position in info["pins"]:
            if window.contains(position):
                other = l2n.probe_net(regions["m2"], position) or \
                    l2n.probe_net(regions["m1"], position)
                if other is not None and other.cluster_id == net.cluster_id:
                    found = name
                    break
    layout.delete_cell(clip.cell_index())
    return found


def to_local(x, y, origin_x, origin_y, orient, width, height):
    """top coordinates to a macro's own, for the DEF's orientations"""
    dx, dy = x - origin_x, y - origin_y
    return {"N": (dx, dy), "FS": (dx, height - dy), "FN": (width - dx, dy),
            "S": (width - dx, height - dy)}[orient]


def lef_sizes(path):
    """SIZE of every MACRO in a LEF file, in um"""
    sizes = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    report_file, def_file, lef_file, out_file = sys.argv[1:5]
    sizes = lef_sizes(lef_file)
    gates = read_gates(report_file)
    components = read_components(def_file)
    # the instances that hold a gate: macros from their own GDS, cells from the library's
    holders = {}
    for x, y in [(e["inside"].x, e["inside"].y) for e in gates.values()]:
        for inst, master, ox, oy, orient in components:
            width, height = sizes.get(master, (None, None))
            if width is None:
                width, height = 1e6, 1e6  # a macro: judged again on its own box below
            if 0 <= x - ox <= width and 0 <= y - oy <= height:
                holders.setdefault((x, y), []).append((inst, master, ox, oy, orient))
    wanted = {master: sizes.get(master, (None, None))
              for found in holders.values() for _, master, _, _, _ in found}
    cells = {}
    for path in sys.argv[5:]:
        cells.update(load_cells(path, wanted))
    found = {}
    unmatched = []
    for entry in gates.values():
        x, y = entry["inside"].x, entry["inside"].y
        rules = set(entry["rules"])
        holder = None
        for inst, master, ox, oy, orient in holders.get((x, y), []):
            info = cells.get(master)
            if info is None:
                continue
            lx, ly = to_local(x, y, ox, oy, orient, info["width"], info["height"])
            if 0 <= lx <= info["width"] and 0 <= ly <= info["height"]:
                holder = (inst, master, lx, ly)
                break
        pin_name = "-" if holder is None else pin_of_gate(cells[holder[1]], holder[2], holder[3])
        if holder is None or pin_name == "-" or entry["ratio"] <= 0:
            unmatched.append(f"{entry['ratio']:8.1f} {x:10.3f} {y:10.3f} "
                             f"{holder[0] if holder else '-'} {holder[1] if holder else '-'} {pin_name} "
                             f"{','.join(sorted(rules))}")
            continue
        key = (holder[0], pin_name)
        gate = found.setdefault(key, {"ratio": 0.0, "x": x, "y": y, "master": holder[1],
                                      "rules": set(), "shapes": 0})
        gate["ratio"] = max(gate["ratio"], entry["ratio"])
        gate["rules"] |= rules
        gate["shapes"] += 1
    lines = []
    for (inst, pin_name), gate in sorted(found.items(), key=lambda kv: -kv[1]["ratio"]):
        first = sorted(gate["rules"], key=lambda rule: RULE_ORDER.index(rule.split("_", 1)[1])
                       if rule.split("_", 1)[1] in RULE_ORDER else 99)[0]
        lines.append(f"{gate['ratio']:8.1f} {gate['x']:10.3f} {gate['y']:10.3f} {inst} {gate['master']} "
                     f"{pin_name} {first} {gate['shapes']}")
    lines += ["# unmatched: " + line for line in unmatched]
    with open(out_file, "w") as handle:
        handle.write("# written by scripts/antenna_gates.py from " + report_file + "\n")
        handle.write("# ratio x y instance master pin first-rule shapes\n")
        for line in lines:
            handle.write(line + "\n")
        handle.write(f"# gate shapes {len(gates)}, gates {len(found)}, unmatched {len(unmatched)}\n")
    print("\n".join(lines))
    print(f"gate shapes {len(gates)}, gates {len(found)}, unmatched {len(unmatched)}")
    return 1 if unmatched else 0


if __name__ == "__main__":
    sys.exit(main())
