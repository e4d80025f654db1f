#!/usr/bin/env python3
"""ECO 2's netlist patch on the base top's synthesized netlist, built from spare gates."""

import argparse
import fnmatch
import itertools
import json
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import read_netlist  # noqa: E402

# Pins of the spare masters and their functions
KIND_PINS = {
    "inv": ["A"],
    "buf": ["A"],
    "nand2": ["A", "B"],
    "nor2": ["A", "B"],
    "xor2": ["A", "B"],
    "aoi21": ["A1", "A2", "B"],
    "oai21": ["A1", "A2", "B"],
    "aoi22": ["A1", "A2", "B1", "B2"],
}
KIND_FUNCTIONS = {
    "inv": lambda p: not p["A"],
    "buf": lambda p: p["A"],
    "nand2": lambda p: not (p["A"] and p["B"]),
    "nor2": lambda p: not (p["A"] or p["B"]),
    "xor2": lambda p: p["A"] != p["B"],
    "aoi21": lambda p: not ((p["A1"] and p["A2"]) or p["B"]),
    "oai21": lambda p: not ((p["A1"] or p["A2"]) and p["B"]),
    "aoi22": lambda p: not ((p["A1"] and p["A2"]) or (p["B1"] and p["B2"])),
}

# Each logic function and the spare gates that give it, best first, with the argument on
# each pin. A pin on "tie" stays on its group's tie net (low); one argument may drive two pins.
TIE = "tie"
REALIZATIONS = {
    "inv": [("inv", {"A": 0}), ("nand2", {"A": 0, "B": 0}), ("nor2", {"A": 0, "B": TIE}),
            ("oai21", {"A1": 0, "A2": TIE, "B": 0}), ("aoi21", {"A1": TIE, "A2": TIE, "B": 0})],
    "buf": [("buf", {"A": 0}), ("xor2", {"A": 0, "B": TIE})],
    "nand2": [("nand2", {"A": 0, "B": 1}), ("oai21", {"A1": 0, "A2": TIE, "B": 1}),
              ("aoi21", {"A1": 0, "A2": 1, "B": TIE}), ("aoi22", {"A1": 0, "A2": 1, "B1": TIE, "B2": TIE})],
    "nor2": [("nor2", {"A": 0, "B": 1}), ("aoi21", {"A1": 0, "A2": 0, "B": 1}),
             ("aoi22", {"A1": 0, "A2": 0, "B1": 1, "B2": 1})],
    "aoi21": [("aoi21", {"A1": 0, "A2": 1, "B": 2}), ("aoi22", {"A1": 0, "A2": 1, "B1": 2, "B2": 2})],
    "oai21": [("oai21", {"A1": 0, "A2": 1, "B": 2})],
    "aoi22": [("aoi22", {"A1": 0, "A2": 1, "B1": 2, "B2": 3})],
    "xor2": [("xor2", {"A": 0, "B": 1})],
}

# Functions of the base's own cells that the patch reads or rewires, for the local check
CELL_FUNCTIONS = {
    "INV": lambda p: not p["A"],
    "BUF": lambda p: p["A"],
    "NAND2": lambda p: not (p["A"] and p["B"]),
    "NOR2": lambda p: not (p["A"] or p["B"]),
}


def cell_function(master):
    for prefix, function in CELL_FUNCTIONS.items():
        if re.match(prefix + r"x", master):
            return function
    return None


def spare_inventory(path):
    """Masters of a spare group and how many of each, from the spare placement script."""
    text = open(path).read()
    inventory = Counter()
    masters = {}
    for name, master in re.findall(r"\b([a-z]\w*?)_\d+\s+([A-Z]\w*_ASAP7_75t_L)\b", text):
        if name in KIND_PINS:
            inventory[name] += 1
            if masters.setdefault(name, master) != master:
                raise SystemExit(f"eco2_patch: two masters for {name} in {path}")
    if not inventory:
        raise SystemExit(f"eco2_patch: no spare gates found in {path}")
    return inventory, masters


class Patch:
    def __init__(self, prefix):
        self.prefix = prefix
        self.gates = []
        self.weights = {}

    def gate(self, cone, role, function, *arguments, weight=1):
        """A gate named by its role, driving a new net of the same role, in a cone of gates
        that the layout keeps in one spare group. The weight ranks the new net's wire."""
        net = self.prefix + role
        self.gates.append({"name": self.prefix + "u_" + role, "net": net, "function": function,
                           "arguments": list(arguments), "cone": cone})
        self.weights[net] = weight
        return ("new", net)


def build_logic(patch, names, leave_out):
    """The patch's gates, and the pins that move to its nets.

    Each tag's mask bits share a hold select that reads the reset. The patch gives it
    reset-or-clear in place of the reset, so a clear empties the hold arm as a reset does
    and leaves the load arm alone: a start of the same tag in the same cycle still loads
    its mask, and the clear needs no start term.
    """
    ev = ("net", names["end_valid"])
    ed = [("net", name) for name in names["end_draw"]]
    ed_n = [("net", name) if name else None for name in names["end_draw_n"]]
    inactive = [("pin", name, "QN") for name in names["active"]]
    active = [("net", name) if name else None for name in names["active_bit"]]
    reset = ("net", names["reset"])
    reset_n = ("net", names["reset_n"])
    moves = []

    # Existing complements where the base has them, else a spare inverter
    for bit in range(2):
        if ed_n[bit] is None:
            ed_n[bit] = patch.gate("marking", f"end_draw_n{bit}", "inv", ed[bit], weight=4)
    for tag in (0, 3):
        if active[tag] is None:
            active[tag] = patch.gate("marking", f"active{tag}", "inv", inactive[tag])

    # Inactive bit of the draw-end's tag: end_draw[1] selects first, then end_draw[0]
    low_tag0 = patch.gate("marking", "inactive_pick0", "nor2", ed[1], active[0], weight=4)
    pair0_n = patch.gate("marking", "inactive_pair0_n", "aoi21", ed[1], inactive[2], low_tag0, weight=4)
    high_tag3_n = patch.gate("marking", "inactive_pick3_n", "nand2", ed[1], active[3], weight=4)
    pair1_n = patch.gate("marking", "inactive_pair1_n", "oai21", ed[1], inactive[1], high_tag3_n, weight=4)
    end_inactive = patch.gate("marking", "end_inactive", "aoi22", ed_n[0], pair0_n, ed[0], pair1_n, weight=4)

    # Page marking, end_valid last: a draw-end of an active draw marks nothing
    marking_n = patch.gate("marking", "marking_n", "nand2", ev, end_inactive, weight=8)
    marking = patch.gate("marking", "marking", "inv", marking_n, weight=8)
    if leave_out != "marking":
        for instance, pin in names["marking_loads"]:
            moves.append((instance, pin, marking))

    # The clear of each tag takes the place of the reset on its hold select. A clear is a
    # draw-end of the tag while it is inactive, so the gated draw-end serves every tag, and
    # the active term drops out only in the probe. A buffer carries it to the clears, which
    # keeps the marking's own net short.
    if leave_out == "active":
        clear_source = ev
    else:
        clear_source = patch.gate("marking", "marking_copy", "buf", marking, weight=2)
    for tag, hold in enumerate(names["holds"]):
        half = "high" if tag & 2 else "low"
        literal = ed[0] if tag & 1 else ed_n[0]
        complement = ed_n[0] if tag & 1 else ed[0]
        role_n = f"end_{half}_n"
        if not any(gate["net"] == patch.prefix + role_n for gate in patch.gates):
            patch.gate(f"clear_{half}", role_n, "nand2", clear_source, ed[1] if half == "high" else ed_n[1])
        end_half_n = ("new", patch.prefix + role_n)
        if hold["reads"] == "reset":
            cleared = patch.gate(f"clear_{half}", f"reset_or_clear{tag}", "oai21", end_half_n, complement, reset_n)
        else:
            role = f"end_{half}"
            if not any(gate["net"] == patch.prefix + role for gate in patch.gates):
                patch.gate(f"clear_{half}", role, "inv", end_half_n)
            cleared = patch.gate(f"clear_{half}", f"reset_n_and_not_clear{tag}", "aoi21",
                                 ("new", patch.prefix + role), literal, reset)
        moves.append((hold["gate"], hold["pin"], cleared))

        # Other loads of the hold select keep its old function on a copy of the gate
        if hold["other_loads"]:
            inputs = [("net", net) for net in hold["inputs"]]
            copy = patch.gate(f"clear_{half}", f"hold_copy{tag}", hold["function"], *inputs)
            for instance, pin in hold["other_loads"]:
                moves.append((instance, pin, copy))
    return moves


def choose_masters(gates, inventory):
    """A spare realization for each gate. The gates of a cone share one group where they
    can, so each cone draws on one group's masters before it takes a second realization."""
    cones = defaultdict(list)
    for index, gate in enumerate(gates):
        cones[gate["cone"]].append(index)
    demand = Counter()
    for cone, members in cones.items():
        left = Counter(inventory)
        order = sorted(members, key=lambda i: len([k for k, _ in REALIZATIONS[gates[i]["function"]] if inventory.get(k)]))
        for index in order:
            gate = gates[index]
            options = [(kind, pins) for kind, pins in REALIZATIONS[gate["function"]] if inventory.get(kind)]
            if not options:
                raise SystemExit(f"eco2_patch: no spare gate gives {gate['function']}")
            fitting = [option for option in options if left[option[0]] > 0]
            kind, pins = (fitting or options)[0]
            left[kind] -= 1
            demand[kind] += 1
            gate["kind"] = kind
            gate["pins"] = {pin: (TIE if argument == TIE else gate["arguments"][argument]) for pin, argument in pins.items()}
    return demand


def check_logic(gates, moves, instances, names, leave_out):
    """The hold selects and the marking after the patch, on every value of the inputs that
    the patch reads, against reset-or-clear on each hold select and the gated draw-end"""
    holds = names["holds"]
    driven = {}
    for name, (master, pins) in instances.items():
        for net in pins.get("Y", []):
            driven[net] = (master, pins)

    def existing(net, value):
        """A net of the base: an input, or an inverter or buffer of one"""
        if net in value:
            return value[net]
        master, pins = driven[net]
        function = cell_function(master)
        if function is None or set(pins) != {"A", "Y"}:
            raise SystemExit(f"eco2_patch: the check can't evaluate {master} driving {net}")
        return function({"A": existing(pins["A"][0], value)})

    inputs = ([names["end_valid"]] + names["end_draw"] + [("pin", name) for name in names["active"]]
              + [names["reset"]] + [("other", tag) for tag in range(len(holds))])
    failures = 0
    for values in itertools.product([False, True], repeat=len(inputs)):
        value = dict(zip(inputs, values))
        ev = value[names["end_valid"]]
        end_tag = value[names["end_draw"][0]] + 2 * value[names["end_draw"][1]]
        inactive = [value[("pin", name)] for name in names["active"]]
        for name in names["active"]:
            value[instances[name][1]["QN"][0]] = value[("pin", name)]
        reset = value[names["reset"]]
        value[names["reset_n"]] = not reset
        for tag, hold in enumerate(holds):
            value[hold["other_net"]] = value[("other", tag)]

        def source_value(source):
            if source == TIE:
                return False
            if source[0] == "pin":
                return value[("pin", source[1])]
            if source[0] == "new":
                return value[source]
            return existing(source[1], value)

        for gate in gates:
            pins = {pin: source_value(source) for pin, source in gate["pins"].items()}
            value[("new", gate["net"])] = KIND_FUNCTIONS[gate["kind"]](pins)
        marking = ev and (leave_out == "active" or inactive[end_tag])
        for instance, pin, target in moves:
            if instance in names["marking_loads_by_instance"]:
                failures += value[target] != marking
        for tag, hold in enumerate(holds):
            clear = ev and end_tag == tag and (leave_out == "active" or inactive[tag])
            other = value[("other", tag)]
            function = cell_function(hold["master"])
            rewired = [target for instance, pin, target in moves if (instance, pin) == (hold["gate"], hold["pin"])]
            if len(rewired) != 1:
                raise SystemExit(f"eco2_patch: the hold select of tag {tag} is not rewired once")
            reset_or_clear = reset or clear
            expected = {hold["pin"]: reset_or_clear if hold["reads"] == "reset" else not reset_or_clear,
                        hold["other_pin"]: other}
            failures += function({hold["pin"]: value[rewired[0]], hold["other_pin"]: other}) != function(expected)
            old = function({hold["pin"]: reset if hold["reads"] == "reset" else not reset, hold["other_pin"]: other})
            for instance, pin, target in moves:
                if (instance, pin) in hold["other_loads"]:
                    failures += value[target] != old
    return failures


def fanout_endpoints(instances, loads, net, sequential):
    """Registers and ports that a net reaches through logic."""
    seen = set()
    ends = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in loads.get(current, []):
            master, pins = instances[name]
            if sequential(master):
                ends.add(name.split("$")[0])
                continue
            for out_pin in ("Y", "CON", "SN"):
                if out_pin in pins:
                    stack.extend(pins[out_pin])
    return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the base top's synthesized netlist")
    parser.add_argument("--spare-script", required=True, help="spare placement script, for the group's masters")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--instance", default="u_draws")
    parser.add_argument("--tags", type=int, default=4)
    parser.add_argument("--ranges", type=int, default=4)
    parser.add_argument("--reset-register", default="u_reset.reset_q")
    parser.add_argument("--marking-endpoints", default="u_pages.ending_q*",
                        help="registers that the page marking reaches; end_valid loads that reach only these move")
    parser.add_argument("--prefix", default="eco2_")
    parser.add_argument("--leave-out", choices=["active", "marking"],
                        help="leave one term out, for a proof that must fail")
    args = parser.parse_args()
    if args.tags != 4:
        raise SystemExit("eco2_patch: the draw-end select is built for four tags")

    inventory, masters = spare_inventory(args.spare_script)
    _, instances = read_netlist(args.netlist)

    def sequential(master):
        return master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL", "fakeram")) or master == "cbc_bank"

    driver = {}
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"):
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))

    def inverter_of(net):
        """Output of an inverter of the base that reads the net, if there is one"""
        for name, pin in sorted(loads[net]):
            master, pins = instances[name]
            if re.match(r"INVx", master) and pin == "A":
                return pins["Y"][0]
        return None

    # Kept nets and registers of the draw table
    names = {"end_valid": "end_valid", "end_draw": ["end_draw[0]", "end_draw[1]"]}
    for net in [names["end_valid"]] + names["end_draw"]:
        if net not in driver:
            raise SystemExit(f"eco2_patch: the kept net {net} has no driver in {args.netlist}")
    names["end_draw_n"] = [inverter_of(net) for net in names["end_draw"]]
    registers = {name.split("$")[0]: name for name, (master, _) in instances.items() if sequential(master)}

    def register(base):
        if base not in registers:
            raise SystemExit(f"eco2_patch: no register {base}")
        master, pins = instances[registers[base]]
        if "QN" not in pins or "D" not in pins:
            raise SystemExit(f"eco2_patch: {base} is a {master}, not a flop with D and QN")
        return registers[base]

    names["active"] = [register(f"{args.instance}.active_q[{tag}]") for tag in range(args.tags)]
    names["active_bit"] = [inverter_of(instances[flop][1]["QN"][0]) for flop in names["active"]]
    masks = [register(f"{args.instance}.mask_q[{index}]") for index in range(args.tags * args.ranges)]

    # Reset and its complement, as the draw table reads them
    reset_flop = register(args.reset_register)
    names["reset"] = inverter_of(instances[reset_flop][1]["QN"][0])
    names["reset_n"] = inverter_of(names["reset"]) if names["reset"] else None
    if not names["reset"] or not names["reset_n"]:
        raise SystemExit(f"eco2_patch: no inverters of {args.reset_register} for the reset and its complement")

    # Hold select of each tag: a two-input gate that reads the reset, drives a pin of each
    # mask bit's next-state gate in the same term as the bit's own state, and is shared by
    # the tag's bits
    def state_nets(flop):
        qn = instances[flop][1]["QN"][0]
        return {qn} | {instances[name][1]["Y"][0] for name, pin in loads[qn]
                       if re.match(r"(INV|BUF)x", instances[name][0])}

    def terms(master, pins):
        groups = defaultdict(list)
        for pin, nets in pins.items():
            if pin != "Y":
                groups[re.sub(r"\d+$", "", pin) if re.match(r"[A-Z]\d", pin) else pin].append(nets[0])
        return groups

    holds = []
    for tag in range(args.tags):
        candidates = None
        for index in range(tag * args.ranges, (tag + 1) * args.ranges):
            flop = masks[index]
            d_net = instances[flop][1]["D"][0]
            name, _ = driver[d_net]
            master, pins = instances[name]
            own = state_nets(flop)
            found = set()
            for term in terms(master, pins).values():
                if own & set(term):
                    for net in term:
                        if net in own or net not in driver:
                            continue
                        hold_name, _ = driver[net]
                        hold_master, hold_pins = instances[hold_name]
                        reads = {n[0] for p, n in hold_pins.items() if p != "Y"}
                        if re.match(r"(NAND2|NOR2)x", hold_master) and len(reads) == 2 \
                                and reads & {names["reset"], names["reset_n"]}:
                            found.add(net)
            candidates = found if candidates is None else candidates & found
        if not candidates or len(candidates) != 1:
            raise SystemExit(f"eco2_patch: no single hold select for tag {tag} ({sorted(candidates or [])})")
        net = candidates.pop()
        hold_name, _ = driver[net]
        hold_master, hold_pins = instances[hold_name]
        input_pins = [p for p in hold_pins if p != "Y"]
        reset_pin = [p for p in input_pins if hold_pins[p][0] in (names["reset"], names["reset_n"])][0]
        other_pin = [p for p in input_pins if p != reset_pin][0]
        tag_loads = {(driver[instances[masks[i]][1]["D"][0]][0]) for i in range(tag * args.ranges, (tag + 1) * args.ranges)}
        holds.append({
            "net": net, "gate": hold_name, "master": hold_master, "pin": reset_pin, "other_pin": other_pin,
            "other_net": hold_pins[other_pin][0],
            "reads": "reset" if hold_pins[reset_pin][0] == names["reset"] else "reset_n",
            "function": "nand2" if hold_master.startswith("NAND2") else "nor2",
            "input_pins": input_pins, "inputs": [hold_pins[p][0] for p in input_pins],
            "other_loads": sorted((name, pin) for name, pin in loads[net] if name not in tag_loads),
        })
    names["holds"] = holds

    # Loads of end_valid by what they reach: the page marking moves, the rest stays
    marking_loads = []
    kept_loads = []
    for name, pin in sorted(loads["end_valid"]):
        master, pins = instances[name]
        if sequential(master):
            reach = {name.split("$")[0]}
        else:
            reach = set()
            for out_pin in ("Y", "CON", "SN"):
                if out_pin in pins:
                    reach |= fanout_endpoints(instances, loads, pins[out_pin][0], sequential)
        marked = {end for end in reach if fnmatch.fnmatchcase(end, args.marking_endpoints)}
        if marked and marked != reach:
            raise SystemExit(f"eco2_patch: the end_valid load {name}/{pin} reaches the marking and "
                             f"{sorted(reach - marked)[:4]}, so it can't move")
        (marking_loads if marked else kept_loads).append((name, pin))
    if not marking_loads:
        raise SystemExit("eco2_patch: no load of end_valid reaches the page marking")
    names["marking_loads"] = marking_loads
    names["marking_loads_by_instance"] = {name for name, _ in marking_loads}

    patch = Patch(args.prefix)
    moves = build_logic(patch, names, args.leave_out)
    demand = choose_masters(patch.gates, inventory)
    failures = check_logic(patch.gates, moves, instances, names, args.leave_out)
    if failures and not args.leave_out:
        raise SystemExit(f"eco2_patch: the patched hold selects or marking differ from the function in {failures} cases")

    def describe(source):
        if source == TIE:
            return "tie"
        kind = source[0]
        if kind == "net":
            return f"net {{{source[1]}}}"
        if kind == "new":
            return f"new {source[1]}"
        return f"{kind} {{{source[1]}}} {source[2]}"

    cones = defaultdict(list)
    for gate in patch.gates:
        cones[gate["cone"]].append(gate["name"])
    with open(args.patch, "w") as stream:
        stream.write("# Generated by scripts/eco2_patch.py from the base top's synthesized netlist\n")
        if args.leave_out:
            stream.write(f"# The {args.leave_out} term is left out: this patch must fail the proof\n")
        for gate in patch.gates:
            stream.write(f"gate {gate['name']} {masters[gate['kind']]} {gate['function']}\n")
        for gate in patch.gates:
            for pin in KIND_PINS[gate["kind"]]:
                source = gate["pins"].get(pin, TIE)
                stream.write(f"connect {gate['name']} {pin} {describe(source)}\n")
            stream.write(f"connect {gate['name']} Y new {gate['net']}\n")
        for instance, pin, target in moves:
            stream.write(f"move {{{instance}}} {pin} {describe(target)}\n")
        for cone, members in cones.items():
            stream.write(f"cone {cone} {' '.join(members)}\n")
        for net, weight in patch.weights.items():
            stream.write(f"weight {net} {weight}\n")

    by_master = Counter(masters[gate["kind"]] for gate in patch.gates)
    summary = {
        "netlist": args.netlist,
        "leave_out": args.leave_out,
        "gates": len(patch.gates),
        "gates_by_master": dict(sorted(by_master.items())),
        "gates_by_function": dict(sorted(Counter(gate["function"] for gate in patch.gates).items())),
        "gates_by_cone": {cone: len(members) for cone, members in cones.items()},
        "spare_group": {masters[kind]: count for kind, count in sorted(inventory.items())},
        "new_nets": len(patch.gates),
        "loads_moved": len(moves),
        "hold_selects": [{"tag": tag, "net": hold["net"], "gate": hold["gate"], "pin": hold["pin"],
                          "reads": hold["reads"], "copied_for": [f"{n}/{p}" for n, p in hold["other_loads"]]}
                         for tag, hold in enumerate(holds)],
        "end_valid_loads_moved": [f"{name}/{pin}" for name, pin in marking_loads] if args.leave_out != "marking" else [],
        "end_valid_loads_kept": [f"{name}/{pin}" for name, pin in kept_loads],
        "nets_tapped": sorted({source[1] for gate in patch.gates for source in gate["pins"].values()
                               if source != TIE and source[0] == "net"}),
        "local_check_failures": failures,
    }
    json.dump(summary, open(args.summary, "w"), indent=1)
    print(f"eco2_patch: {len(patch.gates)} gates ({', '.join(f'{count} {master}' for master, count in sorted(by_master.items()))}), "
          f"{len(moves)} pins moved, {len(marking_loads)} end_valid loads to the marking, {len(kept_loads)} kept"
          + (f"; {args.leave_out} term left out, {failures} cases differ in the local check" if args.leave_out else ""))


if __name__ == "__main__":
    main()
