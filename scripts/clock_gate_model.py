#!/usr/bin/env python3
# usage: clock_gate_model.py GOLD_JSON GATE_JSON OUTPUT_DIR

import json
import sys
from pathlib import Path

# the kit cell inside the clock_gate wrapper
GATE_CELL = "sg13g2_slgcp_1"
TOP = "tsi24"
ONE = "1"

# flip-flop types with the type that adds an enable, or None where one is there
ENABLE_TYPES = {
    "$dff": "$dffe",
    "$adff": "$adffe",
    "$aldff": "$aldffe",
    "$dffsr": "$dffsre",
    "$sdff": "$sdffce",
    "$dffe": None,
    "$adffe": None,
    "$aldffe": None,
    "$dffsre": None,
    "$sdffce": None,
    "$sdffe": None,
}


class Netlist:
    def __init__(self, path):
        with open(path) as file:
            self.design = json.load(file)
        self.module = self.design["modules"][TOP]
        self.cells = self.module["cells"]
        self.next_bit = 1 + max(
            bit
            for net in self.module["netnames"].values()
            for bit in net["bits"]
            if isinstance(bit, int)
        )
        self.next_cell = 0

        self.names = {}
        for name, net in self.module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    self.names.setdefault(bit, []).append((net["hide_name"], label))

    def name(self, bit):
        labels = sorted(self.names.get(bit, [(1, str(bit))]))
        return labels[0][1]

    def public_names(self, bit):
        return {label for hidden, label in self.names.get(bit, []) if not hidden}

    def new_bit(self):
        self.next_bit += 1
        return self.next_bit - 1

    def add_cell(self, kind, inputs, width_params):
        output = self.new_bit()
        self.next_cell += 1
        parameters = {key: ONE if key.endswith("WIDTH") else "0" for key in width_params}
        connections = dict(inputs, Y=[output])
        self.cells[f"$clock_gate_model${self.next_cell}"] = {
            "hide_name": 1,
            "type": kind,
            "parameters": parameters,
            "attributes": {},
            "port_directions": {port: "input" for port in inputs} | {"Y": "output"},
            "connections": connections,
        }
        return output

    def active_high(self, cell, port):
        bit = cell["connections"][port][0]
        if int(cell["parameters"][f"{port}_POLARITY"], 2):
            return bit
        return self.add_cell("$not", {"A": [bit]}, ["A_SIGNED", "A_WIDTH", "Y_WIDTH"])

    def add_and(self, first, second):
        return self.add_cell(
            "$and",
            {"A": [first], "B": [second]},
            ["A_SIGNED", "B_SIGNED", "A_WIDTH", "B_WIDTH", "Y_WIDTH"],
        )


# Each flip-flop on a gated clock takes the gate's clock, and the gate's enable
# as a load enable beside any enable of its own.
def model_gates(netlist, report):
    cells = netlist.cells
    gates = {name: cell for name, cell in cells.items() if cell["type"] == GATE_CELL}
    gated = {gate["connections"]["GCLK"][0]: name for name, gate in gates.items()}
    loads = {name: 0 for name in gates}
    errors = []

    for name, gate in gates.items():
        if gate["connections"]["CLK"][0] in gated:
            errors.append(f"{name}: clocked by the gated clock of {gated[gate['connections']['CLK'][0]]}")

    # every reader of a gated clock must be a rising-edge flip-flop clock
    for name, cell in list(cells.items()):
        for port, bits in list(cell["connections"].items()):
            if cell["port_directions"].get(port) == "output":
                continue
            sources = {gated[bit] for bit in bits if bit in gated}
            if not sources:
                continue
            gate_name = sources.pop()
            if port != "CLK" or cell["type"] not in ENABLE_TYPES:
                errors.append(f"{gate_name}: gated clock reaches {cell['type']} {name} port {port}")
                continue
            if not int(cell["parameters"]["CLK_POLARITY"], 2):
                errors.append(f"{gate_name}: gated clock reaches falling-edge {name}")
                continue
            gate = gates[gate_name]
            enable = gate["connections"]["GATE"][0]
            kind = cell["type"]
            parameters = cell["parameters"]
            connections = cell["connections"]

            # A gated $sdffe clears only on a clock edge, so its clear takes the
            # enable too, while a $sdffce clear already waits for its enable.
            if kind == "$sdffe":
                clear = netlist.active_high(cell, "SRST")
                connections["SRST"] = [netlist.add_and(enable, clear)]
                parameters["SRST_POLARITY"] = ONE
            if ENABLE_TYPES[kind] is None:
                load = netlist.active_high(cell, "EN")
                connections["EN"] = [netlist.add_and(enable, load)]
            else:
                cell["type"] = ENABLE_TYPES[kind]
                cell["port_directions"]["EN"] = "input"
                connections["EN"] = [enable]
            parameters["EN_POLARITY"] = ONE
            connections["CLK"] = [gate["connections"]["CLK"][0]]
            loads[gate_name] += int(parameters["WIDTH"], 2)

    if errors:
        raise SystemExit("clock gate model: " + "; ".join(errors))

    # The test enables go to one wire, which the proof holds at 0 in the
    # functional modes before the gate cells are dropped.
    test_enables = [gate["connections"]["SCE"][0] for gate in gates.values()] or ["0"]
    for name in gates:
        del cells[name]
    test_enable = netlist.new_bit()
    netlist.next_cell += 1
    cells[f"$clock_gate_model${netlist.next_cell}"] = {
        "hide_name": 1,
        "type": "$reduce_or",
        "parameters": {"A_SIGNED": "0", "A_WIDTH": format(len(test_enables), "b"), "Y_WIDTH": ONE},
        "attributes": {},
        "port_directions": {"A": "input", "Y": "output"},
        "connections": {"A": test_enables, "Y": [test_enable]},
    }
    netlist.module["netnames"]["clock_gate_test_enable"] = {
        "hide_name": 0,
        "bits": [test_enable],
        "attributes": {"keep": ONE},
    }

    for name, gate in sorted(gates.items()):
        report.append(
            f"  {name}: clock {netlist.name(gate['connections']['CLK'][0])}, "
            f"enable {netlist.name(gate['connections']['GATE'][0])}, {loads[name]} flip-flops"
        )
    unloaded = sum(1 for count in loads.values() if count == 0)
    return f"{len(gates)} gates, {sum(loads.values())} gated flip-flops, {unloaded} gates without a load"


def flop_clocks(netlist):
    flops = []
    for cell in netlist.cells.values():
        if cell["type"] not in ENABLE_TYPES:
            continue
        clock = cell["connections"]["CLK"][0]
        clock_names = netlist.public_names(clock) or {netlist.name(clock)}
        edge = int(cell["parameters"]["CLK_POLARITY"], 2)
        for bit in cell["connections"]["Q"]:
            flops.append((netlist.public_names(bit), clock_names, edge))
    return flops


def main():
    gold_path, gate_path, output_dir = sys.argv[1:]
    output_dir = Path(output_dir)
    report = []
    summary = []
    netlists = {}
    for side, path in (("gold", gold_path), ("gate", gate_path)):
        netlist = Netlist(path)
        report.append(f"{side}:")
        summary.append(f"{side}: {model_gates(netlist, report)}")
        report.append(f"  {summary[-1]}")
        netlists[side] = netlist

    # Both proofs step every flip-flop on one clock, so a register that moved
    # to another clock would pass them. Its clock is compared here by name.
    gold_flops = flop_clocks(netlists["gold"])
    gate_flops = flop_clocks(netlists["gate"])
    gate_clocks = {}
    for labels, clock_names, edge in gate_flops:
        for label in labels:
            gate_clocks[label] = (clock_names, edge)
    matched = 0
    moved = []
    for labels, clock_names, edge in gold_flops:
        label = min((label for label in labels if label in gate_clocks), default=None)
        if label is None:
            continue
        matched += 1
        gate_names, gate_edge = gate_clocks[label]
        if edge != gate_edge or not clock_names & gate_names:
            moved.append(f"  {label}: gold {min(clock_names)}, gate {min(gate_names)}")
    summary.append(
        f"flip-flop bits: {len(gold_flops)} in gold, {len(gate_flops)} in gate, "
        f"{matched} of gold's matched by name, {len(moved)} of them on another clock"
    )
    summary += moved[:20]
    report += summary[2:]

    for side, netlist in netlists.items():
        modules = {TOP: netlist.module}
        with open(output_dir / f"{side}_model.json", "w") as file:
            json.dump({"creator": netlist.design["creator"], "modules": modules}, file)
    with open(output_dir / "clock_gates.rpt", "w") as file:
        file.write("\n".join(report) + "\n")
    print("\n".join(summary))
    if moved:
        raise SystemExit(f"clock gate model: {len(moved)} flip-flop bits on another clock than in gold")


if __name__ == "__main__":
    main()
