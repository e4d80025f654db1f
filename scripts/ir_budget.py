#!/usr/bin/env python3
"""Drop budget of the worst partition from the drop check's tables.

Reads NET.voltage.csv and NET.current.csv of the check's ir folder. For the partition
whose supply node drops most, it sums the current of the stacked vias over its outline,
takes each stack's drop as its current times the stack's resistance (cuts per level and
the kit's resistance per cut, given as arguments), and splits the rest of the drop, from
the bumps to the top of the stacks, by the power that the M9 and M8 wires and the V8
vias dissipate over the partition and one bump pitch around it.
"""
import argparse
import csv
import math
import sys


def read_rows(path, columns):
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [name.strip() for name in header[: len(columns)]] != columns:
            sys.exit(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) < len(columns):
                sys.exit(f"{path}:{number}: short row {row}")
            yield row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--size", type=float, default=100.71, help="partition outline, um")
    parser.add_argument("--cuts", default="80,80,28", help="cuts of one stack on V6, V7 and V8")
    parser.add_argument("--cut-ohms", default="8.2,8.2,6.3", help="resistance of one cut on V6, V7 and V8")
    parser.add_argument("--sheet-ohms", type=float, default=0.401, help="M8 and M9 sheet resistance")
    parser.add_argument("--strap", type=float, default=1.6, help="M8 and M9 strap width, um")
    parser.add_argument("--margin", type=float, default=40.0, help="window beyond the outline, um")
    args = parser.parse_args()

    volts = {}
    for row in read_rows(f"{args.ir_dir}/{args.net}.voltage.csv", ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]):
        if row[0].startswith("u_bank"):
            volts[row[0]] = (float(row[3]), float(row[4]), float(row[5]))
    if not volts:
        sys.exit("no partition node in the voltage table")
    worst = min(volts, key=lambda name: volts[name][2] if args.net == "VDD" else -volts[name][2])
    centre_x, centre_y, node = volts[worst]
    drop = (args.volts - node) if args.net == "VDD" else node
    half = args.size / 2

    cuts = [int(value) for value in args.cuts.split(",")]
    ohms = [float(value) for value in args.cut_ohms.split(",")]
    stack_ohms = sum(ohm / cut for ohm, cut in zip(ohms, cuts))

    landings = []
    power = {"M9": 0.0, "M8": 0.0, "M8-M9": 0.0}
    segments = 0
    for row in read_rows(f"{args.ir_dir}/{args.net}.current.csv", ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]):
        segments += 1
        layer0, x0, y0, layer1, x1, y1, amps = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6])
        inside = abs(x0 - centre_x) <= half and abs(y0 - centre_y) <= half
        if inside and layer0 == "M6" and layer1 == "M7":
            landings.append((x0, round(y0, 3), amps))
        near = abs(x0 - centre_x) <= half + args.margin and abs(y0 - centre_y) <= half + args.margin
        if not near:
            continue
        if layer0 == layer1 and layer0 in ("M8", "M9"):
            length = math.hypot(x1 - x0, y1 - y0)
            power[layer0] += amps * amps * args.sheet_ohms * length / args.strap
    # The landings of one stack lie within one M9 strap's width of each other.
    stacks = {}
    for x, y, amps in sorted(landings):
        key = next((k for k in stacks if k[1] == y and x - k[0] <= args.strap), None)
        if key is None:
            key = (x, y)
            stacks[key] = 0.0
        stacks[key] += amps
    if segments == 0 or not stacks:
        sys.exit("no stacked via over the partition in the current table")

    total = sum(stacks.values())
    # Stacks are joined at the partition's node, so the best-fed one sees the least spreading.
    best = max(stacks.values())
    stack_drop = best * stack_ohms
    spreading = drop - stack_drop
    wires = power["M9"] + power["M8"]
    print(f"partition {worst} at ({centre_x}, {centre_y}): {drop * 1e3:.2f} mV, {drop / args.volts * 100:.2f}% of {args.volts} V")
    print(f"stacks over it: {len(stacks)}, carrying {total * 1e3:.2f} mA; largest {best * 1e3:.3f} mA, mean {total / len(stacks) * 1e3:.3f} mA")
    print(f"stack resistance {stack_ohms:.3f} ohm ({args.cuts} cuts): {stack_drop * 1e3:.2f} mV in the best-fed stack")
    print(f"bump to stack top: {spreading * 1e3:.2f} mV")
    if wires > 0:
        for layer in ("M9", "M8"):
            share = power[layer] / wires
            print(f"  {layer} wires: {power[layer] * 1e3:.4f} mW dissipated nearby, {share * 100:.0f}% of the wire power")


if __name__ == "__main__":
    main()
