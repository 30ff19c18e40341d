"""Delay that a spare gate adds to a path, against its distance from the path."""
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--liberty", default=os.path.join(
    os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"))
parser.add_argument("--driver", default="sg13g2_nand2_1")
parser.add_argument("--spare", default="sg13g2_nand2_1")
parser.add_argument("--pin", default="A")
parser.add_argument("--load", default="sg13g2_nand2_1")
parser.add_argument("--slew", type=float, default=0.1)
parser.add_argument("--distances", default="0,25,50,100,150")
parser.add_argument("--kinds", action="store_true", help="one row for every spare kind and input pin")
parser.add_argument("--slack", type=float, default=0.15, help="slack for the d_max column of --kinds")
args = parser.parse_args()

# every kind of a cluster that can sit in a path, by input pin
spare_pins = [
    ("inv", "sg13g2_inv_1", "A"),
    ("nand2", "sg13g2_nand2_1", "A"),
    ("nand2", "sg13g2_nand2_1", "B"),
    ("nor2", "sg13g2_nor2_1", "A"),
    ("nor2", "sg13g2_nor2_1", "B"),
    ("xor2", "sg13g2_xor2_1", "A"),
    ("xor2", "sg13g2_xor2_1", "B"),
    ("mux2", "sg13g2_mux2_1", "A0"),
    ("mux2", "sg13g2_mux2_1", "A1"),
    ("mux2", "sg13g2_mux2_1", "S"),
    ("a21oi", "sg13g2_a21oi_1", "A1"),
    ("a21oi", "sg13g2_a21oi_1", "A2"),
    ("a21oi", "sg13g2_a21oi_1", "B1"),
    ("o21ai", "sg13g2_o21ai_1", "A1"),
    ("o21ai", "sg13g2_o21ai_1", "A2"),
    ("o21ai", "sg13g2_o21ai_1", "B1"),
    ("buf", "sg13g2_buf_2", "A"),
    ("clkbuf", "sg13g2_buf_4", "A"),
    ("dly", "sg13g2_dlygate4sd3_1", "A"),
]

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


# Every timing group from the pin counts, with its sense, because the mux select and
# the xor inputs have several (positive, negative and non-unate under other states).
def arcs(cell, pin="A"):
    body = cell_text(cell)
    found = []
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
        group = block(body, match.start())
        if re.search(r"related_pin\s*:\s*\"%s\"" % pin, group):
            sense = re.search(r"timing_sense\s*:\s*(\w+)", group)
            found.append(({kind: table(group, kind) for kind in
                           ("cell_rise", "cell_fall", "rise_transition", "fall_transition")},
                          sense.group(1) if sense else "non_unate"))
    if not found:
        sys.exit(f"spare_cost: no timing arc from {pin} in {cell}")
    return found


def input_capacitance(cell, pin="A"):
    body = cell_text(cell)
    match = re.search(r"\bpin\s*\(\s*\"?%s\"?\s*\)\s*\{" % pin, body)
    return float(re.search(r"\bcapacitance\s*:\s*([-+0-9.eE]+)", block(body, match.start())).group(1))


def output_edges(sense, edge_in):
    if sense == "positive_unate":
        return [edge_in]
    if sense == "negative_unate":
        return ["fall" if edge_in == "rise" else "rise"]
    return ["rise", "fall"]


# slowest output of a pin's arcs for one input edge
def stage(timings, edge_in, slew, load):
    worst = None
    for tables, sense in timings:
        for edge_out in output_edges(sense, edge_in):
            result = (lookup(tables["cell_" + edge_out], slew, load),
                      lookup(tables[edge_out + "_transition"], slew, load), edge_out)
            if worst is None or result[0] > worst[0]:
                worst = result
    return worst


def wire_delay(length, load):
    resistance = wire_resistance * length
    return resistance * (wire_capacitance * length / 2 + load)


driver = arcs(args.driver)
load_pin = input_capacitance(args.load)


# The spare sits between the driver and its load: wire d out to it and d back. Its
# cost is its own delay and wire, plus the driver's extra delay from the load it sees
# now instead of the one pin beside it. The worse of the two input edges counts.
def cost(distance, spare, spare_pin):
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


def fit(rows):
    count = len(rows)
    mean_d = sum(d for d, _ in rows) / count
    mean_c = sum(c for _, c in rows) / count
    spread = sum((d - mean_d) ** 2 for d, _ in rows)
    if spread == 0:
        return None
    slope = sum((d - mean_d) * (c - mean_c) for d, c in rows) / spread
    fixed = mean_c - slope * mean_d
    worst_error = max(abs(fixed + slope * d - c) for d, c in rows)
    return fixed, slope, worst_error


distances = [float(value) for value in args.distances.split(",")]
print(f"liberty {os.path.basename(args.liberty)}")
if args.kinds:
    print(f"driver {args.driver}, load {args.load} ({load_pin * 1000:.2f} fF), input slew {args.slew:.3f} ns")
else:
    print(f"driver {args.driver}, spare {args.spare} pin {args.pin}, load {args.load} "
          f"({load_pin * 1000:.2f} fF), input slew {args.slew:.3f} ns")
print(f"wire {wire_capacitance * 1000:.3f} fF/um, {wire_resistance * 1000:.3f} ohm/um, out and back")

if args.kinds:
    heading = "".join(f"{f'{distance:.0f} um':>9}" for distance in distances)
    print(f"{'kind':<7}{'pin':<4}{'cell':<22}{heading}{'a (ns)':>9}{'b (ns/um)':>11}"
          f"{f'd_max at {args.slack:.3f} ns':>20}")
    for kind, cell, pin in spare_pins:
        timings = arcs(cell, pin)
        capacitance = input_capacitance(cell, pin)
        rows = [(distance, sum(cost(distance, timings, capacitance))) for distance in distances]
        line = f"{kind:<7}{pin:<4}{cell:<22}" + "".join(f"{total:9.3f}" for _, total in rows)
        line_fit = fit(rows)
        if line_fit:
            fixed, slope, _ = line_fit
            reach = (args.slack - fixed) / slope
            line += f"{fixed:9.3f}{slope:11.5f}{reach:17.0f} um"
        print(line)
    sys.exit(0)

spare = arcs(args.spare, args.pin)
spare_pin = input_capacitance(args.spare, args.pin)
print(f"{'d (um)':>8} {'wire (fF)':>10} {'driver (ns)':>12} {'spare (ns)':>11} {'cost (ns)':>10}")
rows = []
for distance in distances:
    ahead, own = cost(distance, spare, spare_pin)
    rows.append((distance, ahead + own))
    print(f"{distance:8.0f} {wire_capacitance * distance * 1000:10.2f} {ahead:12.3f} {own:11.3f} "
          f"{ahead + own:10.3f}")

line_fit = fit(rows)
if line_fit:
    fixed, slope, worst_error = line_fit
    print(f"fit cost(d) = {fixed:.3f} + {slope:.5f} * d ns, largest error {worst_error:.3f} ns")
    print(f"spare_cost_fixed {fixed:.3f}")
    print(f"spare_cost_per_um {slope:.5f}")
