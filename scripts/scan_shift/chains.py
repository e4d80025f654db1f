#!/usr/bin/env python3
"""Traces the scan chains of a level's final netlist and writes them as a table."""

import argparse
import re
import sys

BUFFERS = ("BUF", "HB")
INVERTERS = ("INV",)
SCAN_FLOPS = ("SDFH",)
LOCKUP_LATCHES = ("DLL",)


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Module:
    def __init__(self, name, text):
        self.name = name
        self.widths = {}
        self.ports = {}
        self.instances = []
        self.aliases = []
        statements = [s.strip() for s in text.split(";") if s.strip()]
        for statement in statements:
            words = statement.split()
            if words[0] in ("input", "output", "inout", "wire"):
                self.declare(statement)
            elif words[0] == "assign":
                match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
                if not match:
                    raise NetlistError(f"{name}: unparsed line: {statement[:80]}")
                self.aliases.append((match.group(1), match.group(2)))
            else:
                match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
                if not match:
                    raise NetlistError(f"{name}: unparsed line: {statement[:80]}")
                connections = {}
                for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)):
                    connections[pin] = expression.strip()
                self.instances.append((match.group(1), unescape(match.group(2)), connections))

    def declare(self, statement):
        match = re.match(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if not match:
            raise NetlistError(f"{self.name}: unparsed declaration: {statement[:80]}")
        width = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
        for name in re.findall(r"\\\S+|[^\s,]+", match.group(4)):
            name = unescape(name)
            self.widths[name] = width
            if match.group(1) != "wire":
                self.ports[name] = (match.group(1), width)

    def bits(self, expression):
        """The single-bit nets of an expression, most significant first."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            inner = expression[1:-1]
            result = []
            for part in re.findall(r"\\\S+\s|[^\s,{}]+", inner + " "):
                result += self.bits(part)
            return result
        if re.match(r"\d+'[bhd]", expression):
            size = int(expression.split("'")[0])
            return ["const"] * size
        name = unescape(expression)
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match and match.group(1) in self.widths:
            return [name]
        width = self.widths.get(name)
        if width:
            high, low = width
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]


def read_modules(paths):
    modules = {}
    for path in paths:
        try:
            text = strip_comments(open(path).read())
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        found = re.findall(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
        if not found:
            raise NetlistError(f"{path}: no module")
        for name, _, body in found:
            modules[name] = Module(name, body)
    return modules


class Level:
    """Connections of one module, by bit: net -> loads and (instance, pin) -> net."""

    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.masters = {}
        self.loads = {}
        self.net_of = {}
        for master, name, connections in module.instances:
            self.masters[name] = master
            for pin, expression in connections.items():
                bits = module.bits(expression)
                width = self.pin_width(master, pin)
                if width and len(bits) != width:
                    raise NetlistError(f"{name}/{pin}: {len(bits)} bits on a {width}-bit pin")
                names = [pin] if len(bits) == 1 and not width else \
                    [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                for bit_pin, net in zip(names, bits):
                    self.net_of[(name, bit_pin)] = net
                    self.loads.setdefault(net, []).append((name, bit_pin))
        for target, source in module.aliases:
            for left, right in zip(module.bits(target), module.bits(source)):
                self.loads.setdefault(right, []).append(("assign", left))
        for port, (direction, width) in module.ports.items():
            if direction == "output":
                for bit in module.bits(port):
                    self.loads.setdefault(bit, []).append(("PORT", bit))

    def pin_width(self, master, pin):
        inner = self.modules.get(master)
        if inner and pin in inner.ports and inner.ports[pin][1]:
            high, low = inner.ports[pin][1]
            return abs(high - low) + 1
        return None

    def element(self, net, where):
        """The one scan element that a chain net reaches, through buffers, inverters and assigns."""
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, parity = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in self.loads.get(current, []):
                master = self.masters.get(name, "")
                if name == "assign":
                    queue.append((pin, parity))
                elif name == "PORT":
                    if pin.startswith("scan_out"):
                        found.append((name, pin, parity))
                elif master.startswith(BUFFERS + INVERTERS) and pin == "A":
                    output = self.net_of.get((name, "Y"))
                    if output:
                        queue.append((output, parity ^ master.startswith(INVERTERS)))
                elif master.startswith(SCAN_FLOPS) and pin == "SI":
                    found.append((name, pin, parity))
                elif master.startswith(LOCKUP_LATCHES) and pin == "D":
                    found.append((name, pin, parity))
                elif master in self.modules and pin.startswith("scan_in"):
                    found.append((name, pin, parity))
        if len(found) != 1:
            listed = ", ".join(f"{name}/{pin}" for name, pin, _ in found[:4]) or "none"
            raise NetlistError(f"{where}: reaches {len(found)} scan elements ({listed})")
        return found[0]


def trace(level, chain, partitions):
    """Length in flops and inversions of one chain, from scan_in[chain] to scan_out[chain]."""
    net = f"scan_in[{chain}]"
    flops = inversions = latches = 0
    passes = []
    while True:
        name, pin, parity = level.element(net, f"chain {chain} after {flops} flops")
        inversions += parity
        master = level.masters.get(name, "")
        if name == "PORT":
            if pin != f"scan_out[{chain}]":
                raise NetlistError(f"chain {chain}: ends at {pin}")
            return {"length": flops, "inversions": inversions, "latches": latches, "partitions": passes}
        if master.startswith(SCAN_FLOPS):
            flops += 1
            inversions += 1
            output = (name, "QN")
        elif master.startswith(LOCKUP_LATCHES):
            latches += 1
            output = (name, "Q")
        else:
            index = int(re.search(r"\[(\d+)\]", pin).group(1))
            if master not in partitions:
                raise NetlistError(f"chain {chain}: enters {name} ({master}), whose netlist was not given")
            inner = partitions[master][index]
            flops += inner["length"]
            inversions += inner["inversions"]
            latches += inner["latches"]
            passes.append(f"{name}/{pin}")
            output = (name, f"scan_out[{index}]")
        net = level.net_of.get(output)
        if net is None:
            raise NetlistError(f"chain {chain}: {output[0]}/{output[1]} drives no net")


def chains_of(level, partitions):
    count = 0
    for port, (direction, width) in level.module.ports.items():
        if port == "scan_in":
            count = abs(width[0] - width[1]) + 1 if width else 1
    if not count:
        raise NetlistError(f"{level.module.name} has no scan_in port")
    return [trace(level, chain, partitions) for chain in range(count)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", action="append", required=True, help="final netlist of a level, top last")
    parser.add_argument("--write", required=True, help="chain table")
    arguments = parser.parse_args()

    modules = read_modules(arguments.netlist)
    if arguments.top not in modules:
        raise NetlistError(f"no module {arguments.top} in {' '.join(arguments.netlist)}")

    # Partitions first, so that a top's chain adds their length and inversions
    partitions = {}
    for name, module in modules.items():
        if name != arguments.top and "scan_in" in module.ports:
            partitions[name] = chains_of(Level(module, modules), {})
    level = Level(modules[arguments.top], modules)
    chains = chains_of(level, partitions)

    flops = {name for name, master in level.masters.items() if master.startswith(SCAN_FLOPS)}
    plain = sorted(name for name, master in level.masters.items() if master.startswith("DFF"))
    if plain:
        raise NetlistError(f"{len(plain)} flops without scan, such as {plain[0]}")
    inside = 0
    for chain in chains:
        for entry in chain["partitions"]:
            instance, pin = entry.split("/")
            inside += partitions[level.masters[instance]][int(re.search(r"\[(\d+)\]", pin).group(1))]["length"]
    own = sum(chain["length"] for chain in chains) - inside
    if own != len(flops):
        raise NetlistError(f"chains hold {own} of the level's {len(flops)} scan flops")

    with open(arguments.write, "w") as table:
        table.write(f"# generated by scripts/scan_shift/chains.py from {' '.join(arguments.netlist)}\n")
        table.write("# chain length inversions latches partitions\n")
        for index, chain in enumerate(chains):
            table.write(f"{index} {chain['length']} {chain['inversions']} {chain['latches']} "
                        f"{','.join(chain['partitions']) or '-'}\n")
            print(f"chain {index}: {chain['length']} flops, {chain['inversions']} inversions, "
                  f"{chain['latches']} lockup latches, through {','.join(chain['partitions']) or 'no partition'}")
    print(f"{len(chains)} chains traced in {arguments.top}, {len(flops)} scan flops of its own")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"SCAN SHIFT FAIL: chains cannot be traced: {error}")
        sys.exit(2)
