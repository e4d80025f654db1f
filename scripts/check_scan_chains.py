#!/usr/bin/env python3
"""Check the scan chains of the placed henna_cbc top against the scan targets.

usage: check_scan_chains.py PLACED.def [--partition PARTITION.def] [--write CHAINS.txt]
"""
import argparse
import re
import sys

CHAINS = 16
LENGTH_SPREAD = 0.10
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV",)


def read_def(path):
    """Instances (name -> master) and nets (name -> [(instance or PIN, pin)]) of a DEF."""
    text = open(path).read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        raise ValueError(f"{path}: no COMPONENTS or NETS section")
    masters = {}
    for statement in components.group(1).split(";"):
        match = re.match(r"\s*- (\S+) (\S+)", statement)
        if match:
            masters[match.group(1).replace("\\", "")] = match.group(2)
    connections = {}
    for statement in nets.group(1).split(";"):
        match = re.match(r"\s*- (\S+)(.*)", statement, re.S)
        if not match:
            continue
        body = match.group(2).split("+")[0]
        pins = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body)]
        connections[match.group(1).replace("\\", "")] = pins
    net_of = {}
    for net, pins in connections.items():
        for pin in pins:
            net_of[pin] = net
    return masters, connections, net_of


class Layout:
    def __init__(self, path):
        self.masters, self.connections, self.net_of = read_def(path)

    def kind(self, inst):
        master = self.masters.get(inst, "")
        if master.startswith(BUFFERS):
            return "buffer"
        if master.startswith(INVERTERS):
            return "inverter"
        return master

    def port_net(self, port):
        net = self.net_of.get(("PIN", port))
        if net is None:
            raise ValueError(f"port {port} is on no net")
        return net

    def sinks(self, net):
        """Loads reached from a net through buffers and inverters, each with its parity."""
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, parity = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.connections.get(current, []):
                kind = self.kind(inst)
                if kind in ("buffer", "inverter") and pin == "A":
                    output = self.net_of.get((inst, "Y"))
                    if output:
                        queue.append((output, parity ^ (kind == "inverter")))
                elif inst == "PIN" or kind.startswith(("SDFH", "DLL", "cbc_bank")):
                    found.append((inst, pin, parity))
        return found, seen

    def next_element(self, net, what):
        """The one scan element that a chain net feeds."""
        found, _ = self.sinks(net)
        elements = [(inst, pin, parity) for inst, pin, parity in found
                    if (inst != "PIN" and (pin == "SI" and self.kind(inst).startswith("SDFH")
                        or pin == "D" and self.kind(inst).startswith("DLL")
                        or self.kind(inst) == "cbc_bank" and pin.startswith("scan_in")))
                    or (inst == "PIN" and pin.startswith("scan_out"))]
        if len(elements) != 1:
            raise ChainFault(f"{what}: feeds {len(elements)} scan elements "
                             f"({', '.join(f'{i}/{p}' for i, p, _ in elements[:4]) or 'none'})")
        return elements[0]


class ChainFault(Exception):
    pass


def trace_partition(layout, port_in, port_out):
    """Flops and inversions of a partition's chain from its scan input port to its scan output port."""
    net = layout.port_net(port_in)
    flops = inversions = 0
    while True:
        inst, pin, parity = layout.next_element(net, f"{port_in} after {flops} flops")
        inversions += parity
        if inst == "PIN":
            if pin != port_out:
                raise ChainFault(f"{port_in} ends at {pin}, expected {port_out}")
            return flops, inversions
        if not layout.kind(inst).startswith("SDFH"):
            raise ChainFault(f"{port_in}: {inst} ({layout.masters[inst]}) in the chain")
        flops += 1
        inversions += 1
        net = layout.net_of.get((inst, "QN"))
        if net is None:
            raise ChainFault(f"{inst}: QN on no net")


def trace_top(layout, chain, clock_nets):
    """One chain of the top: scan_in, the top's flops, the lockup latch, the partition, scan_out."""
    bank, bank_chain = chain // 2, chain % 2
    partition = f"u_bank{bank}"
    net = layout.port_net(f"scan_in[{chain}]")
    flops = inversions = 0
    members = []
    latch = None
    while True:
        inst, pin, parity = layout.next_element(net, f"chain {chain} after {flops} flops")
        inversions += parity
        kind = layout.kind(inst)
        if inst != "PIN" and kind.startswith("SDFH"):
            if latch:
                raise ChainFault(f"chain {chain}: flop {inst} after the lockup latch {latch}")
            flops += 1
            inversions += 1
            members.append(inst)
            net = layout.net_of.get((inst, "QN"))
        elif inst != "PIN" and kind.startswith("DLL"):
            if latch:
                raise ChainFault(f"chain {chain}: second latch {inst}")
            if layout.net_of.get((inst, "CLK")) not in clock_nets:
                raise ChainFault(f"chain {chain}: latch {inst} is not clocked from clk's free tree")
            latch = inst
            net = layout.net_of.get((inst, "Q"))
        elif kind == "cbc_bank":
            if (inst, pin) != (partition, f"scan_in[{bank_chain}]"):
                raise ChainFault(f"chain {chain}: enters {inst}/{pin}, expected {partition}/scan_in[{bank_chain}]")
            if not latch:
                raise ChainFault(f"chain {chain}: no lockup latch before {inst}/{pin}")
            break
        else:
            raise ChainFault(f"chain {chain}: reaches {inst}/{pin} before its partition")
        if net is None:
            raise ChainFault(f"chain {chain}: {members[-1] if members else latch} drives no net")

    out_net = layout.net_of.get((partition, f"scan_out[{bank_chain}]"))
    if out_net is None:
        raise ChainFault(f"chain {chain}: {partition}/scan_out[{bank_chain}] is on no net")
    inst, pin, parity = layout.next_element(out_net, f"chain {chain} after {partition}")
    if (inst, pin) != ("PIN", f"scan_out[{chain}]"):
        raise ChainFault(f"chain {chain}: {partition}/scan_out[{bank_chain}] reaches {inst}/{pin}, expected scan_out[{chain}]")
    return {"flops": flops, "inversions": inversions, "output_inversions": parity, "latch": latch,
            "members": members, "partition": f"{partition}/scan_in[{bank_chain}]"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed")
    parser.add_argument("--partition", help="the partition's DEF, for its own chains")
    parser.add_argument("--write", help="chain table for the scan shift simulation")
    args = parser.parse_args()
    layout = Layout(args.placed)
    faults = []

    # flops: every one a LVT scan flop
    scan_flops = set()
    for inst, master in layout.masters.items():
        if master.startswith("SDFH"):
            scan_flops.add(inst)
            if not master.endswith("_75t_L"):
                faults.append(f"{inst}: {master}, expected LVT")
        elif master.startswith(("DFF", "SDFL", "DHL")):
            faults.append(f"{inst}: {master} is no scan flop")
    if not scan_flops:
        raise ValueError("no scan flops in the layout")

    # nets of clk's tree before any clock gate, and of scan_en's buffer tree
    _, clock_nets = layout.sinks(layout.port_net("clk"))
    _, enable_nets = layout.sinks(layout.port_net("scan_en"))
    for inst in sorted(scan_flops):
        if layout.net_of.get((inst, "SE")) not in enable_nets:
            faults.append(f"{inst}: SE not driven by scan_en")

    partition_chains = {}
    if args.partition:
        partition = Layout(args.partition)
        for index in range(2):
            try:
                partition_chains[index] = trace_partition(partition, f"scan_in[{index}]", f"scan_out[{index}]")
            except ChainFault as fault:
                faults.append(f"partition: {fault}")

    chains = {}
    for chain in range(CHAINS):
        try:
            chains[chain] = trace_top(layout, chain, clock_nets)
        except ChainFault as fault:
            faults.append(str(fault))

    stitched = [inst for result in chains.values() for inst in result["members"]]
    if len(stitched) != len(set(stitched)):
        faults.append(f"{len(stitched) - len(set(stitched))} flops on more than one chain")
    missing = scan_flops - set(stitched)
    if len(chains) == CHAINS and missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")

    lengths = [result["flops"] for result in chains.values()]
    if lengths:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        print(f"{len(chains)} of {CHAINS} chains traced, {len(stitched)} of {len(scan_flops)} scan flops, "
              f"top slices {min(lengths)} to {max(lengths)} flops ({100 * spread:.1f}% apart)")
        if spread > LENGTH_SPREAD:
            faults.append(f"slice lengths {min(lengths)} to {max(lengths)}, over {100 * LENGTH_SPREAD:.0f}% apart")

    if partition_chains and len(partition_chains) == 2 and lengths:
        whole = [result["flops"] + partition_chains[chain % 2][0] for chain, result in chains.items()]
        spread = (max(whole) - min(whole)) / max(whole)
        print(f"whole chains {min(whole)} to {max(whole)} flops ({100 * spread:.1f}% apart)")
        if spread > LENGTH_SPREAD:
            faults.append(f"chain lengths {min(whole)} to {max(whole)}, over {100 * LENGTH_SPREAD:.0f}% apart")

    rows = []
    for chain, result in sorted(chains.items()):
        own = partition_chains.get(chain % 2)
        partition_flops = own[0] if own else None
        partition_inversions = own[1] if own else None
        total = None
        if own:
            total = result["inversions"] + partition_inversions + result["output_inversions"]
        rows.append((chain, f"scan_in[{chain}]", result["flops"], result["inversions"], result["latch"],
                     result["partition"], partition_flops, partition_inversions, result["output_inversions"],
                     f"scan_out[{chain}]", total))
        print(f"chain {chain:2d}: scan_in[{chain}] {result['flops']} flops ({result['inversions']} inversions), "
              f"{result['latch']}, {result['partition']}, scan_out[{chain}]")

    if args.write and len(rows) == CHAINS:
        with open(args.write, "w") as table:
            table.write(f"# generated by scripts/check_scan_chains.py from {args.placed}"
                        f"{' and ' + args.partition if args.partition else ''}\n")
            table.write("# chain scan_in top_flops top_inversions lockup_latch partition_input partition_flops "
                        "partition_inversions output_inversions scan_out total_inversions\n")
            for row in rows:
                table.write(" ".join("unknown" if value is None else str(value) for value in row) + "\n")

    for fault in faults[:40]:
        print("FAIL", fault)
    if len(faults) > 40:
        print(f"FAIL and {len(faults) - 40} more")
    print("SCAN CHAINS PASS" if not faults else "SCAN CHAINS FAIL")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"SCAN CHAINS FAIL: cannot run: {error}")
        sys.exit(2)
