#!/usr/bin/env python3
"""Functional patch from a released netlist to the netlist of changed RTL.

Both netlists are simulated on the same random words at their start points
(ports, register outputs, partition outputs). Every net of the new netlist that
already exists in the old one, by its value on those words, is taken from the
old netlist. The rest of the new logic that a changed endpoint needs is copied.
With --pivot, each changed endpoint instead selects between its old logic and
the new netlist's logic with the pivot net held low, so that a late pivot
passes one gate beside the register. The equivalence check then proves the
patched netlist; a match by simulation alone is only a guess.
"""

import argparse
import fnmatch
import gzip
import hashlib
import itertools
import json
import re
import sys
from collections import defaultdict


# Netlist reading
def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip().lstrip("\\") for part in text[1:-1].split(",")]
    return [text.lstrip("\\")]


def read_netlist(path):
    source = open(path).read()
    source = re.sub(r"/\*.*?\*/", "", source, flags=re.S)
    module = re.search(r"module\s+(\S+)\s*\((.*?)\);(.*?)endmodule", source, re.S)
    body = module.group(3)
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    instances = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, connections in pattern.findall(body):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", connections):
            pins[pin] = split_bits(net)
        instances[name.strip().lstrip("\\")] = (master, pins)
    return ports, instances


# Cell functions from Liberty
def read_functions(libraries):
    functions = {}
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for cell_match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            cell = cell_match.group(1)
            start = cell_match.end()
            depth = 1
            index = start
            while depth:
                brace = text.find("{", index)
                close = text.find("}", index)
                if brace != -1 and brace < close:
                    depth += 1
                    index = brace + 1
                else:
                    depth -= 1
                    index = close + 1
            block = text[start:index]
            outputs = {}
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", block):
                tail = block[pin_match.end():pin_match.end() + 400]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", tail)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", tail)
                if direction and direction.group(1) == "output" and function:
                    outputs[pin_match.group(1)] = function.group(1)
            if outputs:
                functions[cell] = outputs
    return functions


def compile_function(expression):
    python = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    python = re.sub(r"\b([A-Z]\w*)\b", r"v['\1']", python)
    return compile(python.strip(), expression, "eval")


# Random words at the start points, the same for both netlists. Each start point
# leans towards 0 or 1 by its own choice in each block of the word, since a change
# may show only where a whole counter is zero while a mask elsewhere is full.
BLOCK = 256
BLOCKS = 64
BIASES = [("and", 1), ("and", 2), ("or", 2), ("and", 3), ("or", 3), ("and", 5), ("or", 5), ("and", 8), ("or", 8)]
WIDTH = BLOCK * BLOCKS
MASK = (1 << WIDTH) - 1


LEAN_ZERO = []


def start_word(identity):
    lean = any(fnmatch.fnmatchcase(identity, pattern) for pattern in LEAN_ZERO)
    seed = hashlib.sha256(identity.encode()).digest()
    stream = hashlib.shake_256(seed).digest(BLOCKS * 9 * BLOCK // 8 + BLOCKS)
    position = 0
    word = 0
    for index in range(BLOCKS):
        kind, depth = BIASES[stream[position] % len(BIASES)]
        position += 1
        if lean and index % 2:
            kind, depth = "and", 8
        block = None
        for _ in range(depth):
            part = int.from_bytes(stream[position:position + BLOCK // 8], "big")
            position += BLOCK // 8
            block = part if block is None else (block & part if kind == "and" else block | part)
        word |= block << (index * BLOCK)
    return word


def register_name(instance):
    return instance.split("$")[0]


class Design:
    def __init__(self, path, functions, macro_ports):
        self.ports, self.instances = read_netlist(path)
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        self.sinks = {}
        self.sink_pin = {}
        self.starts = {}
        for port, kind in self.ports.items():
            if kind == "input":
                self.starts[port] = "port:" + port
            else:
                self.sinks["port:" + port] = port
        for name, (master, pins) in self.instances.items():
            if master in macro_ports:
                directions = macro_ports[master]
                for pin, nets in pins.items():
                    width = len(nets)
                    for position, net in enumerate(nets):
                        bit = f"{pin}[{width - 1 - position}]" if width > 1 or directions[pin][1] else pin
                        if directions[pin][0] == "output":
                            self.starts[net] = f"macro:{name}/{bit}"
                            self.driver[net] = (name, bit)
                        else:
                            self.sinks[f"macro:{name}/{bit}"] = net
                            self.sink_pin[f"macro:{name}/{bit}"] = (name, bit)
                            self.loads[net].append((name, bit))
                continue
            outputs = functions.get(master)
            sequential = master.startswith(("DFF", "SDF", "ICG"))
            for pin, nets in pins.items():
                net = nets[0]
                if sequential:
                    if pin in ("QN", "Q", "GCLK"):
                        self.starts[net] = f"reg:{register_name(name)}/{pin}"
                        self.driver[net] = (name, pin)
                    elif pin != "CLK":
                        self.sinks[f"reg:{register_name(name)}/{pin}"] = net
                        self.sink_pin[f"reg:{register_name(name)}/{pin}"] = (name, pin)
                        self.loads[net].append((name, pin))
                elif outputs is None:
                    raise SystemExit(f"eco_patch: no function for {master} ({name})")
                elif pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def simulate(self, index_of, override=None):
        """Value of every net on the random words, and its support as a bit set of start points.
        An overridden net is held at the given word and reads nothing."""
        value = {"1'b0": 0, "1'b1": MASK}
        support = {"1'b0": 0, "1'b1": 0}
        for net, identity in self.starts.items():
            value[net] = start_word(identity)
            support[net] = 1 << index_of.setdefault(identity, len(index_of))
        for net, word in (override or {}).items():
            value[net] = word
            support[net] = 0
        compiled = {}
        pending = set()

        def visit(net):
            stack = [(net, False)]
            while stack:
                current, done = stack.pop()
                if current in value:
                    continue
                if done:
                    name, pin = self.driver[current]
                    master, pins = self.instances[name]
                    inputs = {p: value[n[0]] for p, n in pins.items() if p not in self.functions[master]}
                    reach = 0
                    for p, n in pins.items():
                        if p not in self.functions[master]:
                            reach |= support[n[0]]
                    for out_pin, expression in self.functions[master].items():
                        key = (master, out_pin)
                        if key not in compiled:
                            compiled[key] = compile_function(expression)
                        out_net = pins[out_pin][0]
                        value[out_net] = eval(compiled[key], {}, {"v": inputs}) & MASK
                        support[out_net] = reach
                    continue
                if current in pending:
                    continue
                if current not in self.driver:
                    raise SystemExit(f"eco_patch: undriven net {current}")
                pending.add(current)
                stack.append((current, True))
                name, _ = self.driver[current]
                master, pins = self.instances[name]
                for p, nets in pins.items():
                    if p not in self.functions[master] and nets[0] not in value:
                        stack.append((nets[0], False))

        for net in list(self.sinks.values()):
            visit(net)
        for net in list(self.driver):
            visit(net)
        if override is None:
            self.value = value
            self.support = support
        return value, support


def macro_directions(netlist_text, names):
    ports = {}
    for name in names:
        module = re.search(r"module\s+" + name + r"\s*\(.*?\);(.*?)endmodule", netlist_text, re.S)
        if not module:
            continue
        directions = {}
        for kind, width, port_names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", module.group(1), re.M):
            for port in port_names.split(","):
                directions[port.strip()] = (kind, bool(width))
        ports[name] = directions
    return ports


# Cells that a gate with constant inputs may be mapped to
SIMPLE_CELLS = ["INVx1_ASAP7_75t_R", "AND2x2_ASAP7_75t_R", "AND3x1_ASAP7_75t_R", "AND4x1_ASAP7_75t_R",
                "AND5x1_ASAP7_75t_R", "OR2x2_ASAP7_75t_R", "OR3x1_ASAP7_75t_R", "OR4x1_ASAP7_75t_R",
                "OR5x1_ASAP7_75t_R", "NAND2x1_ASAP7_75t_R", "NOR2x1_ASAP7_75t_R", "XOR2x2_ASAP7_75t_R",
                "XNOR2x2_ASAP7_75t_R", "AO21x1_ASAP7_75t_R", "OA21x2_ASAP7_75t_R", "AOI21x1_ASAP7_75t_R",
                "OAI21x1_ASAP7_75t_R", "AO22x1_ASAP7_75t_R", "OA22x2_ASAP7_75t_R", "AOI22x1_ASAP7_75t_R",
                "OAI22x1_ASAP7_75t_R", "MAJx2_ASAP7_75t_R", "AO32x1_ASAP7_75t_R", "AO33x2_ASAP7_75t_R",
                "OA33x2_ASAP7_75t_R", "AO221x1_ASAP7_75t_R", "OA211x2_ASAP7_75t_R"]


def truth_table(functions, master, out_pin, inputs, constants):
    """Truth table of one output over the named inputs, the others held at constants."""
    size = 1 << len(inputs)
    full = (1 << size) - 1
    values = {}
    for index, pin in enumerate(inputs):
        column = 0
        for row in range(size):
            if (row >> index) & 1:
                column |= 1 << row
        values[pin] = column
    for pin, bit in constants.items():
        values[pin] = full if bit else 0
    expression = functions[master][out_pin]
    return eval(compile_function(expression), {}, {"v": values}) & full


def simple_cell(functions, table, count):
    """A cell and an order of its inputs that gives the table over count inputs."""
    for master in SIMPLE_CELLS:
        if master not in functions or list(functions[master]) != ["Y"]:
            continue
        pins = sorted(set(re.findall(r"\b([A-Z]\w*)\b", functions[master]["Y"])))
        if len(pins) != count:
            continue
        for order in itertools.permutations(range(count)):
            mapping = {pin: position for pin, position in zip(pins, order)}
            size = 1 << count
            values = {}
            for pin, position in mapping.items():
                column = 0
                for row in range(size):
                    if (row >> position) & 1:
                        column |= 1 << row
                values[pin] = column
            if eval(compile_function(functions[master]["Y"]), {}, {"v": values}) & ((1 << size) - 1) == table:
                return master, mapping
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--macro-netlist", required=True, help="netlist that declares the partition's ports")
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--patch", required=True, help="Tcl list of edits, for the apply script")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--pivot", help="net of the new netlist on which each changed endpoint is split")
    parser.add_argument("--lean-zero", action="append", default=[],
                        help="start points (reg:NAME/PIN) held near zero in every other block")
    args = parser.parse_args()
    LEAN_ZERO.extend(args.lean_zero)

    functions = read_functions(args.lib)
    macros = macro_directions(open(args.macro_netlist).read(), args.macro)
    for macro in args.macro:
        if macro not in macros:
            raise SystemExit(f"eco_patch: no ports for the macro {macro}")
    old = Design(args.old, functions, macros)
    new = Design(args.new, functions, macros)
    index_of = {}
    old_value, _ = old.simulate(index_of)
    new_value, _ = new.simulate(index_of)

    # Old nets by value and support; a start point is preferred as the source. Two nets
    # match only if they read the same start points, since a change that shows on few
    # words also brings the registers that it reads.
    by_value = {}
    for net, word in old_value.items():
        key = (word, old.support[net])
        if key not in by_value or (net in old.starts and by_value[key] not in old.starts):
            by_value[key] = net
    by_complement = {(word ^ MASK, reach): net for (word, reach), net in by_value.items()}

    # Endpoints whose value changed
    changed = []
    missing = []
    for sink, new_net in new.sinks.items():
        if sink not in old.sinks:
            missing.append(sink)
            continue
        old_net = old.sinks[sink]
        reads_more = new.support[new_net] & ~old.support[old_net]
        if old_value[old_net] != new_value[new_net] or reads_more:
            changed.append(sink)
    extra = [sink for sink in old.sinks if sink not in new.sinks]
    if missing or extra:
        raise SystemExit(f"eco_patch: endpoints differ, new only {missing[:5]}, old only {extra[:5]}")

    # Copy the new logic that the changed endpoints need. Each valuation of the new
    # netlist (as it is, or with the pivot held) has its own copies.
    cells = []
    counter = [0]
    sys.setrecursionlimit(100000)

    def new_name(kind):
        counter[0] += 1
        return f"{args.prefix}{kind}_{counter[0]}"

    def gate(master, kind="cell", **pins):
        out = ("new", new_name("net"))
        cells.append((new_name(kind), master, {**pins, "Y": out}))
        return out

    inverters = {}

    def inverted(target):
        if target not in inverters:
            inverters[target] = gate("INVx1_ASAP7_75t_R", A=target)
        return inverters[target]

    class Valuation:
        def __init__(self, value, support):
            self.value = value
            self.support = support
            self.source = {}
            self.copied = {}

    def net_for(net, valuation):
        if net in valuation.source:
            return valuation.source[net]
        word = (valuation.value[net], valuation.support[net])
        if word[0] in (0, MASK):
            valuation.source[net] = ("old", "1'b1" if word[0] else "1'b0")
        elif word in by_value:
            valuation.source[net] = ("old", by_value[word])
        elif word in by_complement:
            valuation.source[net] = inverted(("old", by_complement[word]))
        elif word in valuation.copied:
            valuation.source[net] = valuation.copied[word]
        else:
            name, out_pin = new.driver[net]
            master, pins = new.instances[name]
            out_pins = functions[master]
            connections = {}
            for pin, nets in pins.items():
                if pin not in out_pins:
                    connections[pin] = net_for(nets[0], valuation)
            constants = {pin: int(target[1][-1]) for pin, target in connections.items()
                         if target[0] == "old" and target[1] in ("1'b0", "1'b1")}
            if constants:
                # A gate with constant inputs is mapped to a smaller cell, or to an inverter
                # or a wire, so that the patch needs no tie cells
                inputs = [pin for pin in connections if pin not in constants]
                table = truth_table(functions, master, out_pin, inputs, constants)
                size = 1 << len(inputs)
                relevant = []
                for index, pin in enumerate(inputs):
                    flips = [(table >> row) & 1 != (table >> (row ^ (1 << index))) & 1 for row in range(size)]
                    if any(flips):
                        relevant.append(pin)
                held = {pin: 0 for pin in inputs if pin not in relevant}
                inputs = relevant
                table = truth_table(functions, master, out_pin, inputs, {**constants, **held})
                size = 1 << len(inputs)
                found = None
                for index, pin in enumerate(inputs):
                    column = sum(1 << row for row in range(size) if (row >> index) & 1)
                    if table == column:
                        found = connections[pin]
                    elif table == column ^ ((1 << size) - 1):
                        found = inverted(connections[pin])
                if found is None:
                    cell = simple_cell(functions, table, len(inputs))
                    if cell is None:
                        raise SystemExit(f"eco_patch: no cell for {master} with constant inputs {constants}")
                    simple, mapping = cell
                    found = gate(simple, **{pin: connections[inputs[position]] for pin, position in mapping.items()})
                valuation.source[net] = found
                valuation.copied[word] = found
                return found
            for pin in out_pins:
                out_net = pins[pin][0]
                if out_net not in valuation.source:
                    valuation.source[out_net] = ("new", new_name("net"))
                connections[pin] = valuation.source[out_net]
            cells.append((new_name("cell"), master, connections))
            valuation.copied[word] = valuation.source[net]
        return valuation.source[net]

    normal = Valuation(new_value, new.support)
    reconnect = []
    if args.pivot:
        # Each changed endpoint takes the old logic where the pivot is 1 and the new
        # netlist's logic with the pivot at 0 where it is 0, through a select beside
        # the endpoint. The late pivot then passes one gate, not the new arithmetic.
        pivot = args.pivot
        if pivot not in new.driver:
            raise SystemExit(f"eco_patch: no net {pivot} in the new netlist")
        value_low, support_low = new.simulate(index_of, {pivot: 0})
        value_high, _ = new.simulate(index_of, {pivot: MASK})
        low = Valuation(value_low, support_low)
        pivot_source = net_for(pivot, normal)
        for sink in sorted(changed):
            new_net = new.sinks[sink]
            old_target = ("old", old.sinks[sink])
            if value_high[new_net] != old_value[old.sinks[sink]]:
                reconnect.append((sink, net_for(new_net, normal)))
            elif value_low[new_net] == 0:
                reconnect.append((sink, gate(kind="select", master="AND2x2_ASAP7_75t_R", A=pivot_source, B=old_target)))
            elif value_low[new_net] == MASK:
                reconnect.append((sink, gate(kind="select", master="OR2x2_ASAP7_75t_R", A=inverted(pivot_source), B=old_target)))
            else:
                low_target = net_for(new_net, low)
                reconnect.append((sink, gate(kind="select", master="AO22x1_ASAP7_75t_R", A1=pivot_source, A2=old_target,
                                             B1=inverted(pivot_source), B2=low_target)))
    else:
        for sink in sorted(changed):
            reconnect.append((sink, net_for(new.sinks[sink], normal)))

    # Old cells that no endpoint reads any more
    live = set()
    kept_sinks = [net for sink, net in old.sinks.items() if sink not in dict(reconnect)]
    for sink, target in reconnect:
        if target[0] == "old":
            kept_sinks.append(target[1])
    for cell, master, connections in cells:
        for pin, target in connections.items():
            if target[0] == "old":
                kept_sinks.append(target[1])
    stack = list(kept_sinks)
    while stack:
        net = stack.pop()
        if net in live:
            continue
        live.add(net)
        if net in old.driver and net not in old.starts:
            name, _ = old.driver[net]
            master, pins = old.instances[name]
            for pin, nets in pins.items():
                if pin not in functions.get(master, {}):
                    stack.append(nets[0])
    dead = set()
    for net, (name, _) in old.driver.items():
        if net in old.starts or net in live:
            continue
        master, pins = old.instances[name]
        if all(nets[0] not in live for pin, nets in pins.items() if pin in functions.get(master, {})):
            dead.add(name)
    dead = sorted(dead)

    # Old nets are named by their driver or port, which the layout keeps
    def describe(target):
        kind, net = target
        if kind == "new":
            return f"new {net}"
        if net in ("1'b0", "1'b1"):
            return f"tie {net[-1]}"
        if net in old.ports:
            return f"port {{{net}}}"
        name, pin = old.driver[net]
        return f"pin {{{name}}} {pin}"

    with open(args.patch, "w") as stream:
        stream.write("# Generated by scripts/eco_patch.py from the released and the patched synthesized netlists\n")
        for cell, master, connections in cells:
            stream.write(f"cell {cell} {master}\n")
        for cell, master, connections in cells:
            for pin, target in sorted(connections.items()):
                stream.write(f"connect {cell} {pin} {describe(target)}\n")
        for sink, target in reconnect:
            if sink.startswith("port:"):
                stream.write(f"drive port {{{sink[5:]}}} {describe(target)}\n")
            else:
                instance, pin = old.sink_pin[sink]
                stream.write(f"drive pin {{{instance}}} {pin} {describe(target)}\n")
        for name in dead:
            stream.write(f"remove {{{name}}}\n")

    masters = defaultdict(int)
    for _, master, _ in cells:
        masters[master] += 1
    summary = {
        "old_cells": len(old.instances),
        "new_cells": len(new.instances),
        "changed_endpoints": sorted(changed),
        "cells_added": len(cells),
        "cells_removed": len(dead),
        "added_by_master": dict(sorted(masters.items())),
        "removed": dead,
    }
    json.dump(summary, open(args.summary, "w"), indent=1)
    print(f"eco_patch: {len(changed)} endpoints changed, {len(cells)} cells to add, {len(dead)} to remove")


if __name__ == "__main__":
    main()
