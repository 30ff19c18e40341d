"""Delay that a spare gate adds to a path, against its distance from the path.

  python3 scripts/spare_cost.py [--liberty FILE] [--driver CELL] [--slew NS]
"""
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--liberty", default=os.path.join(
    os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"))
parser.add_argument("--driver", default="sg13g2_nand2_1")
parser.add_argument("--spare", default="sg13g2_nand2_1")
parser.add_argument("--load", default="sg13g2_nand2_1")
parser.add_argument("--slew", type=float, default=0.1)
parser.add_argument("--distances", default="0,25,50,100,150")
args = parser.parse_args()

# the placement estimate's signal wire (set_wire_rc -signal of the platform's setRC.tcl),
# in kohm and pF per um as Liberty's units
wire_resistance = 2.07259e-3
wire_capacitance = 1.73072e-4

try:
    text = open(args.liberty).read()
except OSError as error:
    sys.exit(f"spare_cost: {error}")


def block(source, start):
    depth = 0
    for position in range(source.index("{", start), len(source)):
        if source[position] == "{":
            depth += 1
        elif source[position] == "}":
            depth -= 1
            if depth == 0:
                return source[start:position + 1]
    raise ValueError("unbalanced braces")


def cell_text(name):
    match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(name), text)
    if not match:
        sys.exit(f"spare_cost: no cell {name} in {args.liberty}")
    return block(text, match.start())


def numbers(string):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", string)]


def table(group, kind):
    match = re.search(r"\b%s\s*\(\s*\w+\s*\)\s*\{" % kind, group)
    body = block(group, match.start())
    slews = numbers(re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body).group(1))
    loads = numbers(re.search(r"index_2\s*\(\s*\"([^\"]*)\"", body).group(1))
    rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", body.split("values", 1)[1])]
    return slews, loads, rows


def bracket(axis, value):
    index = max(0, min(len(axis) - 2, sum(1 for point in axis if point <= value) - 1))
    fraction = (value - axis[index]) / (axis[index + 1] - axis[index])
    return index, fraction


# bilinear, and linear beyond the table's edges as the timer does
def lookup(lut, slew, load):
    slews, loads, rows = lut
    i, s = bracket(slews, slew)
    j, c = bracket(loads, load)
    low = rows[i][j] + c * (rows[i][j + 1] - rows[i][j])
    high = rows[i + 1][j] + c * (rows[i + 1][j + 1] - rows[i + 1][j])
    return low + s * (high - low)


def arc(cell, pin="A"):
    body = cell_text(cell)
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
        group = block(body, match.start())
        if re.search(r"related_pin\s*:\s*\"%s\"" % pin, group):
            unate = "negative" if "negative_unate" in group else "positive"
            return {kind: table(group, kind) for kind in
                    ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}, unate
    sys.exit(f"spare_cost: no timing arc from {pin} in {cell}")


def input_capacitance(cell, pin="A"):
    body = cell_text(cell)
    match = re.search(r"\bpin\s*\(\s*\"?%s\"?\s*\)\s*\{" % pin, body)
    return float(re.search(r"\bcapacitance\s*:\s*([-+0-9.eE]+)", block(body, match.start())).group(1))


def stage(timing, edge_in, slew, load):
    tables, unate = timing
    edge_out = edge_in if unate == "positive" else ("fall" if edge_in == "rise" else "rise")
    return (lookup(tables["cell_" + edge_out], slew, load),
            lookup(tables[edge_out + "_transition"], slew, load), edge_out)


def wire_delay(length, load):
    resistance = wire_resistance * length
    return resistance * (wire_capacitance * length / 2 + load)


driver = arc(args.driver)
spare = arc(args.spare)
spare_pin = input_capacitance(args.spare)
load_pin = input_capacitance(args.load)


# The spare sits between the driver and its load: wire d out to it and d back. Its
# cost is its own delay and wire, plus the driver's extra delay from the load it sees
# now instead of the one pin beside it. The worse of the two input edges counts.
def cost(distance):
    wire = wire_capacitance * distance
    worst = None
    for edge in ("rise", "fall"):
        before, _, _ = stage(driver, edge, args.slew, load_pin)
        after, slew, edge_out = stage(driver, edge, args.slew, wire + spare_pin)
        own, _, _ = stage(spare, edge_out, slew, wire + load_pin)
        parts = (after - before + wire_delay(distance, spare_pin), own + wire_delay(distance, load_pin))
        if worst is None or sum(parts) > sum(worst):
            worst = parts
    return worst


distances = [float(value) for value in args.distances.split(",")]
print(f"liberty {os.path.basename(args.liberty)}")
print(f"driver {args.driver}, spare {args.spare}, load {args.load} ({load_pin * 1000:.2f} fF), "
      f"input slew {args.slew:.3f} ns")
print(f"wire {wire_capacitance * 1000:.3f} fF/um, {wire_resistance * 1000:.3f} ohm/um, out and back")
print(f"{'d (um)':>8} {'wire (fF)':>10} {'driver (ns)':>12} {'spare (ns)':>11} {'cost (ns)':>10}")
rows = []
for distance in distances:
    ahead, own = cost(distance)
    rows.append((distance, ahead + own))
    print(f"{distance:8.0f} {wire_capacitance * distance * 1000:10.2f} {ahead:12.3f} {own:11.3f} "
          f"{ahead + own:10.3f}")

count = len(rows)
mean_d = sum(d for d, _ in rows) / count
mean_c = sum(c for _, c in rows) / count
slope = sum((d - mean_d) * (c - mean_c) for d, c in rows) / sum((d - mean_d) ** 2 for d, _ in rows)
fixed = mean_c - slope * mean_d
worst_error = max(abs(fixed + slope * d - c) for d, c in rows)
print(f"fit cost(d) = {fixed:.3f} + {slope:.5f} * d ns, largest error {worst_error:.3f} ns")
print(f"spare_cost_fixed {fixed:.3f}")
print(f"spare_cost_per_um {slope:.5f}")
