#!/usr/bin/env python3
"""Holds the bank partition's floorplan, placement and scan chains to their targets."""

import argparse
import math
import os
import re
import sys

M4_PITCH = 0.048
TARGET_UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 1.0
HALO_UM = 2.0
PIN_LAYERS = {"M3", "M5"}
TOP_ROUTING_LAYER = "M6"
CHAIN_COUNT = 2
CHAIN_BALANCE = 0.05
CLOCK_CENTRE_UM = 1.0


def read_config(path, settings=None):
    """Settings of a flow configuration, with the files that it includes read in place"""
    settings = {} if settings is None else settings
    for line in open(path):
        include = re.match(r"\s*-?include\s+(\S+)\s*$", line)
        if include:
            read_config(include.group(1), settings)
            continue
        match = re.match(r"\s*export\s+(\w+)\s*\+?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        raise RuntimeError("no %s section" % section)
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = [int(v) / self.dbu for v in box.groups()]
        self.components = {}
        for statement in statements(text, "COMPONENTS"):
            words = statement.split()
            place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
            location = None
            if place:
                location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu, place.group(4))
            self.components[words[1]] = (words[2], location)
        self.pins = {}
        for statement in statements(text, "PINS"):
            words = statement.split()
            layer = re.search(r"\+\s*LAYER\s+(\S+)", statement)
            place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            use = re.search(r"\+\s*USE\s+(\S+)", statement)
            self.pins[words[1]] = {
                "layer": layer.group(1) if layer else None,
                "layers": set(re.findall(r"\+\s*LAYER\s+(\S+)", statement)),
                "x": int(place.group(2)) / self.dbu if place else None,
                "y": int(place.group(3)) / self.dbu if place else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        self.nets = {}
        for statement in statements(text, "NETS"):
            words = statement.split()
            self.nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)


def expand_order(path):
    pins = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", line)
        if match:
            first, last = int(match.group(2)), int(match.group(3))
            step = 1 if last >= first else -1
            pins += ["%s[%d]" % (match.group(1), bit) for bit in range(first, last + step, step)]
        else:
            pins.append(line)
    return pins


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print("%s %s" % ("PASS" if ok else "FAIL", text))
        if not ok:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--config", required=True, help="flow settings")
    arguments = parser.parse_args()

    config = read_config(arguments.config)
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    sizes = read_lef_sizes([os.path.join(lef_dir, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x128.lef")])
    floorplan = Def(arguments.floorplan)
    placed = Def(arguments.placed)
    checker = Checker()

    # Settings of the flow
    checker.check(config.get("MAX_ROUTING_LAYER") == TOP_ROUTING_LAYER,
                  "routing layers end at %s (MAX_ROUTING_LAYER %s)" % (TOP_ROUTING_LAYER, config.get("MAX_ROUTING_LAYER")))
    checker.check(config.get("MIN_ROUTING_LAYER") in ("M1", "M2"),
                  "routing layers start at M1 or M2 (MIN_ROUTING_LAYER %s)" % config.get("MIN_ROUTING_LAYER"))
    halo = [float(v) for v in (config.get("MACRO_ROWS_HALO_X", "0"), config.get("MACRO_ROWS_HALO_Y", "0"))]
    checker.check(min(halo) >= HALO_UM, "rows keep %.1f um from the SRAMs (MACRO_ROWS_HALO %s)" % (HALO_UM, halo))
    core = [float(v) for v in config["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Start utilization of cells with scan, taps and SRAMs
    used = 0.0
    for name, (master, location) in floorplan.components.items():
        if master not in sizes:
            raise RuntimeError("no LEF size for %s" % master)
        width, height = sizes[master]
        used += width * height
    utilization = 100.0 * used / core_area
    side = math.sqrt(used / (TARGET_UTILIZATION / 100.0))
    checker.check(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                  "start utilization %.1f%% (target %.0f%%; %.0f um2 of cells, taps and SRAMs; %.1f um square core at target)"
                  % (utilization, TARGET_UTILIZATION, used, side))
    placed_used = sum(sizes[master][0] * sizes[master][1] for master, _ in placed.components.values() if master in sizes)
    print("INFO placed utilization %.1f%% with repair buffers" % (100.0 * placed_used / core_area))

    # SRAM places and orientations
    macros = {name: value for name, value in placed.components.items() if value[0].startswith("fakeram")}
    checker.check(len(macros) == 2, "two SRAMs placed (%d)" % len(macros))
    for name, (master, location) in macros.items():
        width, height = sizes[master]
        x, y, orientation = location
        if "u_sram_even" in name:
            wanted, flush = "S", abs(x - core[0]) < 0.001
        else:
            wanted, flush = "FS", abs(x + width - core[2]) < 0.001
        # Flush north means within one M4 track: the macro is lowered onto the
        # track grid so that its pins can be reached.
        north = -0.001 < core[3] - (y + height) < M4_PITCH
        checker.check(orientation == wanted and flush and north,
                      "%s at (%.3f, %.3f) %s, wanted %s flush %s and north"
                      % (name, x, y, orientation, wanted, "west" if wanted == "S" else "east"))

    # Keep-out around the SRAMs
    intruders = 0
    for name, (master, location) in placed.components.items():
        if master.startswith("fakeram") or location is None or master not in sizes:
            continue
        width, height = sizes[master]
        x, y, _ = location
        for _, (macro_master, (mx, my, _)) in macros.items():
            mw, mh = sizes[macro_master]
            if x < mx + mw + HALO_UM and x + width > mx - HALO_UM and y < my + mh + HALO_UM and y + height > my - HALO_UM:
                intruders += 1
    checker.check(intruders == 0, "no cell within %.1f um of an SRAM (%d inside)" % (HALO_UM, intruders))

    # Pin edge, layers and order
    order = expand_order(os.path.join(os.path.dirname(arguments.config), "pin_order.txt"))
    signal_pins = {name: pin for name, pin in placed.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    checker.check(sorted(order) == sorted(signal_pins), "pin order file names every port once (%d of %d)" % (len(order), len(signal_pins)))
    south = [name for name, pin in signal_pins.items() if pin["y"] is None or pin["y"] > 0.5]
    checker.check(not south, "all signal pins on the south edge (%d elsewhere)" % len(south))
    layers = sorted(set().union(*[pin["layers"] for pin in signal_pins.values()]))
    checker.check(set(layers) <= PIN_LAYERS, "signal pins on %s" % " ".join(layers))
    positions = [signal_pins[name]["x"] for name in order if name in signal_pins]
    checker.check(all(a < b for a, b in zip(positions, positions[1:])), "pins in the written order, west to east")
    centre = (placed.die[0] + placed.die[2]) / 2
    clock_x = signal_pins.get("clk", {}).get("x")
    checker.check(clock_x is not None and abs(clock_x - centre) <= CLOCK_CENTRE_UM,
                  "clk at x %s, centre %.3f" % (clock_x, centre))
    supply_layers = sorted(set().union(*[pin["layers"] for pin in placed.pins.values() if pin["use"] in ("POWER", "GROUND")]))
    checker.check(supply_layers == [TOP_ROUTING_LAYER], "supply pins on %s" % " ".join(supply_layers))

    # Scan chains
    loads = {}
    driver_net = {}
    for net, connections in placed.nets.items():
        for instance, pin in connections:
            loads.setdefault(net, []).append((instance, pin))
            if instance != "PIN" and placed.components.get(instance, ("",))[0].startswith(("SDFH", "BUF", "INV")) \
                    and pin in ("QN", "Y"):
                driver_net[(instance, pin)] = net
    flops = {name for name, (master, _) in placed.components.items() if master.startswith("SDFH")}
    plain = [name for name, (master, _) in placed.components.items() if master.startswith("DFF")]
    checker.check(not plain, "every flop has scan (%d plain)" % len(plain))

    def follow(net, seen):
        # Scan inputs and output ports reached from a net, through buffers and inverters
        found = []
        for instance, pin in loads.get(net, []):
            master = placed.components.get(instance, ("",))[0]
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin))
            elif pin == "SI" and instance in flops:
                found.append((instance, "SI"))
            elif master.startswith(("BUF", "INV")) and pin == "A" and instance not in seen:
                seen.add(instance)
                found += follow(driver_net.get((instance, "Y")), seen)
        return found

    lengths = []
    chained = set()
    for chain in range(CHAIN_COUNT):
        port_net = next((net for net, connections in placed.nets.items() if ("PIN", "scan_in[%d]" % chain) in connections), None)
        length = 0
        reached = follow(port_net, set()) if port_net else []
        end = None
        while len(reached) == 1 and reached[0][0] != "PIN":
            flop = reached[0][0]
            if flop in chained:
                break
            chained.add(flop)
            length += 1
            reached = follow(driver_net.get((flop, "QN")), set())
            if any(hit[0] == "PIN" for hit in reached):
                end = [hit[1] for hit in reached if hit[0] == "PIN"][0]
                reached = [hit for hit in reached if hit[0] != "PIN"]
                if not reached:
                    break
        lengths.append(length)
        checker.check(end == "scan_out[%d]" % chain and length > 0,
                      "chain %d runs from scan_in[%d] through %d flops to %s" % (chain, chain, length, end))
    checker.check(len(chained) == len(flops), "every scan flop is in a chain (%d of %d)" % (len(chained), len(flops)))
    if lengths and max(lengths) > 0:
        checker.check((max(lengths) - min(lengths)) <= CHAIN_BALANCE * max(lengths),
                      "chains of %s flops differ by at most %.0f%%" % (" and ".join(map(str, lengths)), 100 * CHAIN_BALANCE))

    print("%s: %d failed" % ("CHECK FAIL" if checker.failures else "CHECK PASS", checker.failures))
    return 1 if checker.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("CHECK FAIL: the check could not run: %s" % error)
        sys.exit(2)
