#!/usr/bin/env python3
"""Compare two flat netlists from flow/synth.tcl by register name and write the ECO's patch.

usage: netlist_diff.py OLD.v NEW.v LIBERTY... --out DIR
"""

import argparse
import hashlib
import os
import json
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

PREFIX = "eco1_"


def read_directions(paths):
    directions = defaultdict(dict)
    cell = None
    pending = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pending = None
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pending = re.sub(r"\[\d+\]$", "", match.group(2))
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pending:
                    directions[cell].setdefault(pending, match.group(1))
                    pending = None
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def split_bits(text, widths):
    text = text.strip()
    if text.startswith("{"):
        parts = re.findall(r"\\\S+\s|[^\s,{}]+", text[1:-1])
        bits = []
        for part in parts:
            bits.extend(split_bits(part, widths))
        return bits
    name = net_name(text)
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    body = module.group(3)
    widths = {}
    ports = {}
    for kind, high, low, name in re.findall(
            r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\S+?)\s*;", body, re.M):
        name = net_name(name)
        if high:
            widths[name] = (int(high), int(low))
        if kind != "wire":
            bits = [f"{name}[{i}]" for i in range(int(low), int(high) + 1)] if high else [name]
            for bit in bits:
                ports[bit] = kind
    cells = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
    for master, name, connections in statement.findall(body):
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", connections, re.S):
            if value.strip() == "":
                continue
            pins[pin] = split_bits(value, widths)
        cells[net_name(name)] = (master, pins)
    return ports, cells


def is_register(master):
    return "dfr" in master or "sdfr" in master or master.startswith("sg13g2_dll")


def is_buffer(master):
    return master.startswith("sg13g2_buf_")


def is_tie(master):
    return master.startswith("sg13g2_tie")


def is_combinational(master):
    return master.startswith("sg13g2_") and not (
        is_register(master) or is_tie(master) or master.startswith("sg13g2_IOPad")
        or "lgcp" in master)


class Netlist:
    def __init__(self, path, directions):
        self.ports, self.cells = read_netlist(path)
        self.directions = directions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, bits in pins.items():
                direction = directions.get(master, {}).get(pin)
                if direction is None:
                    raise SystemExit(f"no direction for {master}/{pin}")
                width = len(bits)
                for position, bit in enumerate(bits):
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                    if direction == "output":
                        self.driver[bit] = (name, pin_bit)
                    else:
                        self.loads[bit].append((name, pin_bit))
        for bit, kind in self.ports.items():
            if kind == "input":
                self.driver[bit] = ("", bit)
        self.memo = {}

    def pin_nets(self, name):
        master, pins = self.cells[name]
        result = {}
        for pin, bits in pins.items():
            width = len(bits)
            for position, bit in enumerate(bits):
                result[pin if width == 1 else f"{pin}[{width - 1 - position}]"] = bit
        return result

    def inputs(self, name):
        master = self.cells[name][0]
        return {pin: net for pin, net in self.pin_nets(name).items()
                if self.directions[master].get(re.sub(r"\[\d+\]$", "", pin)) != "output"}

    def root(self, net):
        while True:
            source = self.driver.get(net)
            if source is None or not source[0]:
                return net
            master = self.cells[source[0]][0]
            if not is_buffer(master):
                return net
            net = self.inputs(source[0])["A"]

    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.memo[current] = "U:" + current
                stack.pop()
                continue
            name, pin = source
            if not name:
                self.memo[current] = "P:" + pin
                stack.pop()
                continue
            master = self.cells[name][0]
            if is_tie(master):
                self.memo[current] = "T:" + master
                stack.pop()
                continue
            if not is_combinational(master):
                self.memo[current] = f"S:{name}:{pin}"
                stack.pop()
                continue
            inputs = self.inputs(name)
            missing = [n for n in inputs.values() if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            if is_buffer(master):
                self.memo[current] = self.memo[inputs["A"]]
            else:
                key = master + ":" + pin + "(" + ",".join(
                    f"{p}={self.memo[n]}" for p, n in sorted(inputs.items())) + ")"
                self.memo[current] = "G:" + hashlib.sha1(key.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def endpoints(self):
        points = {}
        for name, (master, pins) in self.cells.items():
            if is_combinational(master) or is_tie(master):
                continue
            for pin, net in self.inputs(name).items():
                points[(name, pin)] = net
        for bit, kind in self.ports.items():
            if kind == "output":
                points[("", bit)] = bit
        return points


def write_cones(netlist, nets, module, leaves):
    """A module whose outputs are the given nets, down to registers, ports and ties."""
    lines = []
    cells = []
    seen = set()
    stack = list(nets)
    wires = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        signature = netlist.signature(net)
        source = netlist.driver.get(net)
        if signature[0] != "G" and not (source and source[0] and is_buffer(netlist.cells[source[0]][0])):
            leaves.setdefault(signature, "leaf_" + hashlib.sha1(signature.encode()).hexdigest()[:12])
            continue
        name, pin = source
        master = netlist.cells[name][0]
        inputs = netlist.inputs(name)
        cells.append((master, name, pin, net, inputs))
        wires.add(net)
        stack.extend(inputs.values())

    def wire(net):
        signature = netlist.signature(net)
        if net in wires:
            return f"{module}_" + hashlib.sha1(net.encode()).hexdigest()[:12]
        return leaves[signature]

    ports = [s for s in sorted(leaves) if not s.startswith("T:")]
    lines.append(f"module {module} (" + ", ".join(
        [leaves[s] for s in ports] + [f"ep_{i}" for i in range(len(nets))]) + ");")
    for signature in ports:
        lines.append(f"  input {leaves[signature]};")
    for signature in sorted(leaves):
        if signature.startswith("T:"):
            value = "1" if "tiehi" in signature else "0"
            lines.append(f"  wire {leaves[signature]} = 1'b{value};")
    for index in range(len(nets)):
        lines.append(f"  output ep_{index};")
    for net in sorted(wires):
        lines.append(f"  wire {wire(net)};")
    for index, (master, name, pin, net, inputs) in enumerate(cells):
        pins = [f".{p}({wire(n)})" for p, n in sorted(inputs.items())] + [f".{pin}({wire(net)})"]
        lines.append(f"  {master} {module}_cell{index} (" + ", ".join(pins) + ");")
    for index, net in enumerate(nets):
        lines.append(f"  assign ep_{index} = {wire(net)};")
    lines.append("endmodule")
    return lines


def read_functions(paths):
    """Boolean functions of the combinational cells, as Python expressions on pin words."""
    functions = {}
    cell = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
                    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    text = text.replace("1", "ALL") if text.strip() == "1" else text
                    functions[(cell, pin)] = text
    return functions


def simulate(netlist, nets, leaf_words, functions, width):
    """Words of the given nets for the leaf words, cones evaluated from the leaves."""
    mask = (1 << width) - 1
    values = {}
    stack = list(nets)
    while stack:
        net = stack[-1]
        if net in values:
            stack.pop()
            continue
        signature = netlist.signature(net)
        source = netlist.driver.get(net)
        buffered = source and source[0] and is_buffer(netlist.cells[source[0]][0])
        if signature[0] != "G" and not buffered:
            if signature.startswith("T:"):
                values[net] = mask if "tiehi" in signature else 0
            else:
                values[net] = leaf_words(signature)
            stack.pop()
            continue
        name, pin = source
        master = netlist.cells[name][0]
        inputs = netlist.inputs(name)
        missing = [n for n in inputs.values() if n not in values]
        if missing:
            stack.extend(missing)
            continue
        words = {p: values[n] for p, n in inputs.items()}
        expression = functions[(master, pin)]
        values[net] = eval(expression, {"ALL": mask}, {"v": words}) & mask
        stack.pop()
    return [values[n] for n in nets]


class Words:
    """Random words for the leaves, shared by both netlists through the leaves' signatures."""

    def __init__(self, width, seed=1):
        import random
        self.width = width
        self.generator = random.Random(seed)
        self.words = {}

    def __call__(self, signature):
        if signature not in self.words:
            self.words[signature] = self.generator.getrandbits(self.width)
        return self.words[signature]


def prove_pairs(old, new, old_nets, new_nets, liberty, folder, depth=0):
    """Indices of the pairs that ABC proves equal; a failing set is split until each fails alone."""
    import subprocess
    indices = list(range(len(old_nets)))
    if not indices:
        return []
    leaves = {}
    write_cones(old, old_nets, "gold", leaves)
    write_cones(new, new_nets, "gate", leaves)
    for module, netlist, nets in (("gold", old, old_nets), ("gate", new, new_nets)):
        text = write_cones(netlist, nets, module, leaves)
        with open(f"{folder}/{module}.v", "w") as handle:
            handle.write("\n".join(text) + "\n")
        script = [f"read_liberty -ignore_miss_func {liberty[0]}", f"read_verilog {folder}/{module}.v",
                  f"hierarchy -top {module}", "flatten", "opt_clean", "techmap", "opt -fast",
                  f"write_blif {folder}/{module}.blif"]
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], capture_output=True, text=True)
        if result.returncode != 0:
            raise SystemExit("cone netlist not written: " + result.stderr[-2000:])
    result = subprocess.run(["yosys-abc", "-c", f"cec -T 1200 -C 100000 {folder}/gold.blif {folder}/gate.blif"],
                            capture_output=True, text=True)
    with open(f"{folder}/cec.log", "a") as handle:
        handle.write(f"{len(indices)} pairs, depth {depth}\n{result.stdout}\n")
    if "Networks are equivalent" in result.stdout:
        return indices
    if "NOT EQUIVALENT" not in result.stdout.upper() and "are not equivalent" not in result.stdout:
        raise SystemExit("cec gave no verdict: " + result.stdout[-2000:])
    if len(indices) == 1:
        return []
    half = len(indices) // 2
    first = prove_pairs(old, new, old_nets[:half], new_nets[:half], liberty, folder, depth + 1)
    second = prove_pairs(old, new, old_nets[half:], new_nets[half:], liberty, folder, depth + 1)
    return first + [half + i for i in second]


def equal_functions(old, new, old_nets, new_nets, liberty, folder, words, functions):
    """Indices of the net pairs with equal functions: random words first, then an ABC proof."""
    old_values = simulate(old, old_nets, words, functions, words.width)
    new_values = simulate(new, new_nets, words, functions, words.width)
    candidates = [i for i in range(len(old_nets)) if old_values[i] == new_values[i]]
    proved = prove_pairs(old, new, [old_nets[i] for i in candidates], [new_nets[i] for i in candidates],
                         liberty, folder)
    return [candidates[i] for i in proved]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    directions = read_directions(args.liberty)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)

    # endpoints by name
    old_points = old.endpoints()
    new_points = new.endpoints()
    changed = []
    added = []
    for key, net in sorted(new_points.items()):
        name = key[0]
        if key not in old_points:
            if name and name not in old.cells:
                added.append(key)
                continue
            raise SystemExit(f"endpoint {key} is new on a start cell")
        if name and new.cells[name][0] != old.cells[name][0]:
            raise SystemExit(f"{name} changed master")
        if new.signature(net) != old.signature(old_points[key]):
            changed.append(key)

    # structural differences that a proof shows to be equal functions stay as they are
    open(f"{args.out}/cec.log", "w").close()
    functions = read_functions(args.liberty[:1])
    words = Words(4096)
    if changed:
        equal = equal_functions(old, new, [old_points[k] for k in changed],
                                [new_points[k] for k in changed], args.liberty, args.out, words, functions)
        restructured = [changed[i] for i in equal]
        changed = [k for i, k in enumerate(changed) if i not in set(equal)]
    else:
        restructured = []
    removed = sorted({key[0] for key in old_points if key[0] and key[0] not in new.cells})
    if removed:
        raise SystemExit(f"registers or macros removed: {removed[:5]}")
    new_cells = sorted({key[0] for key in added})
    for name in new_cells:
        master = new.cells[name][0]
        if not is_register(master):
            raise SystemExit(f"new sequential cell {name} ({master}) is not a flip-flop")

    # old nets by signature, and by function over the random words, each at the root of its buffers
    known = {}
    for net in old.driver:
        known.setdefault(old.signature(net), old.root(net))
    old_list = sorted(old.driver)
    old_words = dict(zip(old_list, simulate(old, old_list, words, functions, words.width)))
    by_word = {}
    for net in old_list:
        ones = bin(old_words[net]).count("1")
        if 64 < ones < words.width - 64:
            by_word.setdefault(old_words[net], old.root(net))
    new_list = sorted(new.driver)
    new_words = dict(zip(new_list, simulate(new, new_list, words, functions, words.width)))

    # each new flop joins the start flops of its clock and reset
    banks = defaultdict(list)
    for name, (master, pins) in new.cells.items():
        if is_register(master) and name in old.cells:
            inputs = new.inputs(name)
            banks[(new.root(inputs["CLK"]), new.root(inputs.get("RESET_B", "")))].append(name)

    def reference(old_net):
        name, pin = old.driver[old_net]
        if not name:
            return {"port": pin}
        return {"inst": name, "pin": pin}

    # cone copy: a new net takes an old net of the same structure, else of the same function,
    # else its gate is copied
    def build(banned):
        gates = {}
        mapping = {}
        order = []
        pairs = []

        def place(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in mapping:
                    stack.pop()
                    continue
                signature = new.signature(current)
                if signature in known:
                    mapping[current] = reference(known[signature])
                    stack.pop()
                    continue
                word = new_words.get(current)
                if current not in banned and word in by_word:
                    mapping[current] = reference(by_word[word])
                    pairs.append((by_word[word], current))
                    stack.pop()
                    continue
                source = new.driver.get(current)
                if source is None:
                    raise SystemExit(f"undriven net {current} in the new netlist")
                name, pin = source
                master = new.cells[name][0]
                if name in new_cells:
                    mapping[current] = {"inst": PREFIX + name, "pin": pin}
                    stack.pop()
                    continue
                if is_tie(master):
                    tie = PREFIX + "tie_" + str(len(gates))
                    gates[tie] = {"master": master, "inputs": {}, "output": pin}
                    order.append(tie)
                    mapping[current] = {"inst": tie, "pin": pin}
                    stack.pop()
                    continue
                if not is_combinational(master):
                    raise SystemExit(f"{current} comes from {name} ({master}), absent from the start netlist")
                inputs = new.inputs(name)
                if is_buffer(master):
                    if inputs["A"] not in mapping:
                        stack.append(inputs["A"])
                        continue
                    mapping[current] = mapping[inputs["A"]]
                    stack.pop()
                    continue
                missing = [n for n in inputs.values() if n not in mapping]
                if missing:
                    stack.extend(missing)
                    continue
                gate = PREFIX + "g" + str(len(gates))
                gates[gate] = {"master": master, "output": pin,
                               "inputs": {p: mapping[n] for p, n in inputs.items()}}
                order.append(gate)
                mapping[current] = {"inst": gate, "pin": pin}
                stack.pop()
            return mapping[net]

        connections = []
        for key in changed:
            name, pin = key
            connections.append({"inst": name, "pin": pin, "net": place(new_points[key])})
        registers = []
        for name in new_cells:
            master, pins = new.cells[name]
            inputs = new.inputs(name)
            peers = banks[(new.root(inputs["CLK"]), new.root(inputs.get("RESET_B", "")))]
            if not peers:
                raise SystemExit(f"{name} has no start flop with its clock and reset")
            registers.append({
                "register": name, "master": master, "q_net": new.pin_nets(name)["Q"],
                "inputs": {p: place(n) for p, n in inputs.items() if p not in ("CLK", "RESET_B")},
                "peers": sorted(peers),
            })
        return gates, order, connections, registers, pairs

    # every match by function is proved; one that fails is banned and the copy made again
    banned = set()
    while True:
        gates, order, connections, registers, pairs = build(banned)
        proved = set(prove_pairs(old, new, [a for a, b in pairs], [b for a, b in pairs], args.liberty, args.out))
        failed = [pairs[i][1] for i in range(len(pairs)) if i not in proved]
        if not failed:
            break
        banned.update(failed)

    patch = {
        "changed": [{"inst": k[0], "pin": k[1]} for k in changed],
        "connections": connections,
        "registers": registers,
        "gates": [dict(name=g, **gates[g]) for g in order],
    }
    with open(f"{args.out}/patch.json", "w") as handle:
        json.dump(patch, handle, indent=1)

    counts = defaultdict(int)
    for g in order:
        counts[gates[g]["master"]] += 1
    with open(f"{args.out}/diff.rpt", "w") as handle:
        handle.write(f"start netlist {args.old}: {len(old.cells)} cells\n")
        handle.write(f"patched netlist {args.new}: {len(new.cells)} cells\n")
        handle.write(f"endpoints matched by name: {len(new_points) - len(added)}\n")
        handle.write(f"endpoints restructured by synthesis, proved equal: {len(restructured)}\n")
        handle.write(f"endpoints changed: {len(changed)}\n")
        for key in changed:
            handle.write(f"  changed {key[0] or 'port'} {key[1]}\n")
        handle.write(f"registers added: {len(new_cells)}\n")
        for index, name in enumerate(new_cells):
            handle.write(f"  added {PREFIX}{name}\n")
        handle.write(f"registers removed: {len(removed)}\n")
        handle.write(f"nets matched by function and proved: {len(pairs)}, refused: {len(banned)}\n")
        handle.write(f"gates to copy: {len(order)}\n")
        for master, count in sorted(counts.items()):
            handle.write(f"  {master} {count}\n")
    print(open(f"{args.out}/diff.rpt").read().split("\n  added")[0][:3000])


if __name__ == "__main__":
    main()
