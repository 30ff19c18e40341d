#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import re
import sys

UNITS = ("ing_capture", "ing_frame", "ing_pointer", "dsk_write", "dsk_read", "grp_align",
         "slot_map", "reorder", "ptr_gen", "egr_out", "spi_regs", "tap", "mbist")
UNIT_ORDER = UNITS + ("tsi24_core",)
FLOP_TYPES = ("$dff", "$dffe", "$adff", "$adffe")
CLASSES = ("<5%", "5-25%", "25-60%", ">60%", "every cycle")


def param(cell, name, default=0):
    value = cell.get("parameters", {}).get(name, default)
    if isinstance(value, str):
        return int(value, 2) if value else 0
    return value


def binary(value):
    return format(value, "032b")


class Module:
    def __init__(self, name, body):
        self.name = name
        self.body = body
        self.cells = body["cells"]
        self.next_bit = 1 + max(
            [b for n in body["netnames"].values() for b in n["bits"] if isinstance(b, int)]
            + [b for c in self.cells.values() for v in c["connections"].values()
               for b in v if isinstance(b, int)] + [1])
        self.driver = {}
        for cell_name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"][port]):
                        self.driver[bit] = (cell_name, port, index)
        self.names = collections.defaultdict(list)
        for net_name, net in body["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names[bit].append((net_name, index, len(net["bits"])))
        self.made = {}
        self.counter = 0
        self.logic_hold = False

    def new_bit(self):
        bit = self.next_bit
        self.next_bit += 1
        return bit

    # one-bit mux with structural sharing, constants folded
    def mux(self, select, low, high):
        if low == high:
            return low
        if select in ("0", "1"):
            return high if select == "1" else low
        if low == "0" and high == "1":
            return select
        key = (select, low, high)
        if key in self.made:
            return self.made[key]
        out = self.new_bit()
        self.counter += 1
        self.cells[f"$duty$mux${self.counter}"] = {
            "hide_name": 1,
            "type": "$mux",
            "parameters": {"WIDTH": binary(1)},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": [low], "B": [high], "S": [select], "Y": [out]},
        }
        self.made[key] = out
        return out

    def invert(self, bit):
        return self.mux(bit, "1", "0")

    def both(self, a, b):
        return self.mux(a, "0", b)

    def either(self, a, b):
        return self.mux(a, b, "1")

    # condition under which the mux tree in front of a flop returns its own output
    def hold(self, bit, q, memo, depth=0):
        if bit == q:
            return "1"
        if not isinstance(bit, int) or bit not in self.driver or depth > 400:
            return "0"
        key = bit
        if key in memo:
            return memo[key]
        cell_name, port, index = self.driver[bit]
        cell = self.cells[cell_name]
        kind = cell["type"]
        result = "0"
        if kind == "$mux":
            conn = cell["connections"]
            low = self.hold(conn["A"][index], q, memo, depth + 1)
            high = self.hold(conn["B"][index], q, memo, depth + 1)
            result = self.mux(conn["S"][0], low, high)
        elif kind == "$pmux":
            conn = cell["connections"]
            width = len(conn["Y"])
            result = self.hold(conn["A"][index], q, memo, depth + 1)
            for case, select in enumerate(conn["S"]):
                high = self.hold(conn["B"][case * width + index], q, memo, depth + 1)
                result = self.mux(select, result, high)
        elif kind in ("$or", "$and", "$xor", "$logic_or", "$logic_and") and self.bitwise(cell):
            # a sticky bit (q | set), a mask (q & keep) or a toggle (q ^ flip) holds
            # while the other operand leaves it alone
            conn = cell["connections"]
            a = conn["A"][index]
            b = conn["B"][index]
            a = a if isinstance(a, int) or a == "1" else "0"
            b = b if isinstance(b, int) or b == "1" else "0"
            hold_a = self.hold(a, q, memo, depth + 1)
            hold_b = self.hold(b, q, memo, depth + 1)
            if hold_a != "0" or hold_b != "0":
                self.logic_hold = True
            if kind in ("$and", "$logic_and"):
                result = self.either(self.both(hold_a, b), self.both(hold_b, a))
            else:
                result = self.either(self.both(hold_a, self.invert(b)),
                                     self.both(hold_b, self.invert(a)))
        memo[key] = result
        return result

    @staticmethod
    def bitwise(cell):
        width = param(cell, "Y_WIDTH")
        return (param(cell, "A_WIDTH") == width and param(cell, "B_WIDTH") == width
                and not param(cell, "A_SIGNED") and not param(cell, "B_SIGNED"))

    # the widest name made of flip-flop outputs only, so that a combinational vector that
    # merely contains the bit (a status word) does not name the register
    def public_name(self, bit, flop_bits):
        names = self.names.get(bit, [])
        if not names:
            return None, 0, 1

        def whole(name):
            bits = self.body["netnames"][name]["bits"]
            return all(b in flop_bits for b in bits)

        names.sort(key=lambda n: (not whole(n[0]), -n[2], n[0]))
        return names[0]


def instance_tree(modules):
    parent = {}
    for name, module in modules.items():
        for cell_name, cell in module["cells"].items():
            if cell["type"] in modules:
                parent[cell["type"]] = (name, cell_name)
    return parent


def port_of(module, bit):
    for port_name, port in module["ports"].items():
        if port["direction"] == "input" and bit in port["bits"]:
            return port_name, port["bits"].index(bit)
    return None


def unit_of(module_name):
    base = module_name.split("$")[0]
    path = module_name.split("$", 1)[1] if "$" in module_name else ""
    for unit in UNITS:
        if f".u_{unit}" in path or base == unit:
            return unit
    return "tsi24_core"


def instrument(args):
    design = json.load(open(args.json))
    modules = design["modules"]
    parent = instance_tree(modules)
    wrappers = {name for name in modules if name.startswith("clock_gate$")}
    banks = []

    for module_name in sorted(modules):
        body = modules[module_name]
        if body.get("attributes", {}).get("blackbox") or module_name in ("tsi24",):
            continue
        module = Module(module_name, body)
        flops = [(n, c) for n, c in list(module.cells.items()) if c["type"] in FLOP_TYPES]
        flop_bits = {b for _, c in flops for b in c["connections"]["Q"]}
        grouped = collections.OrderedDict()

        for cell_name, cell in flops:
            conn = cell["connections"]
            clock = conn["CLK"][0]
            gate = None
            if clock in module.driver:
                gate_cell = module.cells[module.driver[clock][0]]
                if gate_cell["type"] in wrappers:
                    gate = module.either(gate_cell["connections"]["enable"][0],
                                         gate_cell["connections"]["test_enable"][0])
                    clock = gate_cell["connections"]["clock"][0]
            enable = "1"
            opt_dff_enable = "EN" in conn
            if opt_dff_enable:
                enable = conn["EN"][0]
                if not param(cell, "EN_POLARITY", 1):
                    enable = module.invert(enable)
            if gate is not None:
                enable = module.both(gate, enable)
            for index, q in enumerate(conn["Q"]):
                module.logic_hold = False
                hold = module.hold(conn["D"][index], q, {})
                bit_enable = module.both(enable, module.invert(hold))
                name, offset, width = module.public_name(q, flop_bits)
                if name is None:
                    name = cell_name
                key = (name, clock)
                entry = grouped.setdefault(key, {
                    "bits": [], "q": [], "enable": [], "source": set(), "gated": False})
                entry["bits"].append(offset)
                entry["q"].append(q)
                entry["enable"].append(bit_enable)
                if opt_dff_enable:
                    entry["source"].add("opt_dff")
                if hold != "0":
                    entry["source"].add("logic feedback" if module.logic_hold else "mux feedback")
                entry["gated"] |= gate is not None

        for (name, clock), entry in grouped.items():
            elements = []
            for bit_enable in entry["enable"]:
                if bit_enable not in elements:
                    elements.append(bit_enable)
            bank_id = len(banks)
            element_bits = collections.defaultdict(list)
            for offset, bit_enable in zip(entry["bits"], entry["enable"]):
                element_bits[elements.index(bit_enable)].append(offset)
            domain = trace_clock(modules, parent, module_name, clock)
            banks.append({
                "id": bank_id,
                "module": module_name,
                "unit": unit_of(module_name),
                "instance": module_name.split("$", 1)[1] if "$" in module_name else module_name,
                "signal": name,
                "domain": domain,
                "flops": len(entry["q"]),
                "elements": [sorted(element_bits[e]) for e in range(len(elements))],
                "constant_enable": [e if e in ("0", "1") else None for e in elements],
                "enable_source": sorted(entry["source"]),
                "gated_clock": entry["gated"],
            })
            module.cells[f"u_duty_{bank_id}"] = {
                "hide_name": 0,
                "type": "duty_counter",
                "parameters": {
                    "ID": binary(bank_id),
                    "ELEMENTS": binary(len(elements)),
                    "WIDTH": binary(len(entry["q"])),
                },
                "attributes": {},
                "port_directions": {
                    "clock": "input", "element_enable": "input", "bit_enable": "input",
                    "q": "input"},
                "connections": {
                    "clock": [clock],
                    "element_enable": elements,
                    "bit_enable": entry["enable"],
                    "q": entry["q"],
                },
            }

    # The pad ring is simulated from its own source, because the netlist joins each input
    # port to its pad and the pad model drives that pin.
    del modules["tsi24"]
    modules["tsi24_core"] = modules.pop("tsi24_core$tsi24.u_core")

    json.dump(design, open(args.instrumented, "w"))
    json.dump(banks, open(args.banks, "w"), indent=1)
    print(f"{len(banks)} banks, {sum(b['flops'] for b in banks)} flip-flops")


def trace_clock(modules, parent, module_name, bit):
    while True:
        if module_name.startswith("tsi24_core$"):
            found = port_of(modules[module_name], bit)
            return found[0] if found else "internal"
        found = port_of(modules[module_name], bit)
        if found is None or module_name not in parent:
            return "internal"
        port_name, index = found
        parent_name, cell_name = parent[module_name]
        bit = modules[parent_name]["cells"][cell_name]["connections"][port_name][index]
        module_name = parent_name


def duty_class(duty, every_cycle):
    if every_cycle:
        return "every cycle"
    if duty < 0.05:
        return "<5%"
    if duty < 0.25:
        return "5-25%"
    if duty < 0.60:
        return "25-60%"
    return ">60%"


def describe(bank):
    elements = bank["elements"]
    if len(elements) == 1:
        return "one enable"
    sizes = sorted({len(e) for e in elements})
    size = "/".join(str(s) for s in sizes)
    return f"{len(elements)} x {size} bits"


def report(args):
    banks = json.load(open(args.banks))
    counts = {}
    window = {}
    for line in open(args.log):
        match = re.match(r"DUTY (\d+) cycles (\d+) any (\d+) changed (\d+) missed (\d+) "
                         r"elements ([\d ]*)$", line.strip())
        if match:
            bank_id = int(match.group(1))
            counts[bank_id] = {
                "cycles": int(match.group(2)),
                "any": int(match.group(3)),
                "changed": int(match.group(4)),
                "missed": int(match.group(5)),
                "elements": [int(x) for x in match.group(6).split()],
            }
        match = re.match(r"FIGURE (virus_start_ns|virus_end_ns) (\d+)", line)
        if match:
            window[match.group(1)] = int(match.group(2))
    missing = [b["id"] for b in banks if b["id"] not in counts]
    if missing:
        sys.exit(f"no counts for banks {missing[:10]} ({len(missing)} in all)")

    # a flip-flop that changed while its enable was 0 means the enable misses a load condition
    missed = [f"{b['instance']}.{b['signal']} ({counts[b['id']]['missed']} cycles)"
              for b in banks if counts[b["id"]]["missed"]]
    if missed:
        sys.exit("changed with the enable off: " + ", ".join(missed))

    rows = []
    for bank in banks:
        count = counts[bank["id"]]
        cycles = count["cycles"]
        if cycles == 0:
            sys.exit(f"bank {bank['id']} ({bank['signal']}) saw no clock in the window")
        every_cycle = all(c == "1" for c in bank["constant_enable"])
        element_duty = sum(count["elements"]) / len(count["elements"]) / cycles
        bank_duty = count["any"] / cycles
        bank_name = bank["signal"]
        if bank["module"].split("$")[0] in ("sync_2ff", "reset_sync"):
            bank_name = bank["instance"].rsplit(".", 1)[1] + "." + bank_name
        rows.append({
            "unit": bank["unit"],
            "instance": bank["instance"],
            "bank": bank_name,
            "domain": bank["domain"],
            "flops": bank["flops"],
            "elements": describe(bank),
            "enable_source": "none, loads every cycle" if every_cycle else
                             " and ".join(bank["enable_source"]),
            "gated_clock": "yes" if bank["gated_clock"] else "no",
            "element_duty_percent": f"{100 * element_duty:.3f}",
            "bank_duty_percent": f"{100 * bank_duty:.3f}",
            "change_percent": f"{100 * count['changed'] / cycles:.3f}",
            "class": duty_class(bank_duty, every_cycle),
            "cycles": cycles,
        })

    rows.sort(key=lambda r: (UNIT_ORDER.index(r["unit"]), r["instance"], r["bank"]))
    with open(args.csv, "w", newline="") as out:
        out.write(f"# generated by scripts/enable_duty.py from the virus run, window "
                  f"{window.get('virus_start_ns')} ns to {window.get('virus_end_ns')} ns\n")
        writer = csv.DictWriter(out, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    by_class = collections.Counter()
    by_domain = collections.defaultdict(collections.Counter)
    by_unit = collections.defaultdict(lambda: [0, 0])
    gain = []
    for row in rows:
        by_class[row["class"]] += row["flops"]
        by_domain[row["domain"]][row["class"]] += row["flops"]
        by_unit[row["unit"]][0] += row["flops"]
        if row["class"] != "every cycle" and float(row["bank_duty_percent"]) < 25:
            by_unit[row["unit"]][1] += row["flops"]
        gain.append((row["flops"] * (1 - float(row["bank_duty_percent"]) / 100),
                     row["flops"] * (1 - float(row["element_duty_percent"]) / 100), row))
    with open(args.summary, "w") as out:
        out.write(f"window {window}\n")
        out.write("flops by class: " + ", ".join(f"{c} {by_class[c]}" for c in CLASSES)
                  + f", total {sum(by_class.values())}\n")
        for domain in sorted(by_domain):
            out.write(f"{domain}: " + ", ".join(f"{c} {by_domain[domain][c]}" for c in CLASSES)
                      + f", total {sum(by_domain[domain].values())}\n")
        for unit in UNIT_ORDER:
            total, low = by_unit[unit]
            out.write(f"{unit}: {total} flops, {low} with an enable under 25%\n")
        for title, which in (("bank", 0), ("element", 1)):
            out.write(f"largest flops x (1 - {title} duty):\n")
            for entry in sorted(gain, key=lambda g: -g[which])[:25]:
                row = entry[2]
                out.write(f"  {entry[which]:8.1f} {row['unit']} {row['bank']} {row['flops']} "
                          f"element {row['element_duty_percent']}% bank {row['bank_duty_percent']}%\n")
    print(open(args.summary).read())


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="step", required=True)
    step = sub.add_parser("instrument")
    step.add_argument("--json", required=True)
    step.add_argument("--instrumented", required=True)
    step.add_argument("--banks", required=True)
    step = sub.add_parser("report")
    step.add_argument("--banks", required=True)
    step.add_argument("--log", required=True)
    step.add_argument("--csv", required=True)
    step.add_argument("--summary", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(20000)
    if args.step == "instrument":
        instrument(args)
    else:
        report(args)


if __name__ == "__main__":
    main()
