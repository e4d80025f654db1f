#!/usr/bin/env python3
"""Check the placed south-edge pins of henna_cbc against the pin-order file.

usage: check_pin_order.py PLACED.def PIN_ORDER.txt PARTITION.lef
"""
import re
import sys


def read_order(path):
    names = []
    for line in open(path):
        line = line.split("#")[0].strip()
        if not line:
            continue
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", line)
        if match:
            name, first, last = match.group(1), int(match.group(2)), int(match.group(3))
            step = 1 if last >= first else -1
            names += [f"{name}[{bit}]" for bit in range(first, last + step, step)]
        else:
            names.append(line)
    return names


def read_partition_size(path):
    text = open(path).read()
    match = re.search(r"MACRO\s+cbc_bank\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        raise ValueError(f"{path}: no SIZE for cbc_bank")
    return float(match.group(1)), float(match.group(2))


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    partitions = {}
    for name, x, y, orient in re.findall(
            r"- (\S+) cbc_bank .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
        partitions[name] = (int(x) / units, int(y) / units, orient)
    pins_text = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = {}
    for block in pins_text.split("\n    - ")[1:]:
        name = block.split()[0].replace("\\", "")
        if "+ SPECIAL" in block or "USE POWER" in block or "USE GROUND" in block:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", block)
        if not layer or not place:
            pins[name] = None
            continue
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        ylo, yhi = y + int(layer.group(3)) / units, y + int(layer.group(5)) / units
        pins[name] = (layer.group(1), x, ylo, yhi)
    return die, partitions, pins


def main():
    if len(sys.argv) != 4:
        raise ValueError("usage: check_pin_order.py PLACED.def PIN_ORDER.txt PARTITION.lef")
    die, partitions, pins = read_def(sys.argv[1])
    order = read_order(sys.argv[2])
    width, height = read_partition_size(sys.argv[3])
    if not order:
        raise ValueError("the pin-order file lists no pins")
    if len(partitions) != 8:
        raise ValueError(f"expected 8 partitions in the DEF, found {len(partitions)}")
    lowest = min(y for x, y, orient in partitions.values())
    south = sorted((x, x + width) for x, y, orient in partitions.values() if y == lowest)
    if len(south) != 4:
        raise ValueError(f"expected 4 partitions on the south edge, found {len(south)}")
    centre = (south[1][1], south[2][0])

    faults = []
    seen = set()
    for name in order:
        if name in seen:
            faults.append(f"{name}: listed twice")
        seen.add(name)
    for name in sorted(set(pins) - seen):
        faults.append(f"{name}: in the layout but not in the pin order")

    last_x = None
    last_name = None
    for name in order:
        pin = pins.get(name)
        if name not in pins:
            faults.append(f"{name}: missing from the layout")
            continue
        if pin is None:
            faults.append(f"{name}: not placed")
            continue
        layer, x, ylo, yhi = pin
        if abs(ylo - die[1]) > 1e-3:
            faults.append(f"{name}: at y = {ylo:.3f}, off the south edge")
        over_partition = any(lo <= x <= hi for lo, hi in south)
        if over_partition and layer != "M7":
            faults.append(f"{name}: on {layer} under a partition at x = {x:.3f}, expected M7")
        if not over_partition and layer not in ("M3", "M5"):
            faults.append(f"{name}: on {layer} in a channel at x = {x:.3f}, expected M3 or M5")
        if last_x is not None and x <= last_x:
            faults.append(f"{name}: at x = {x:.3f}, not east of {last_name} at x = {last_x:.3f}")
        last_x, last_name = x, name

    clock = pins.get("clk")
    if clock and not centre[0] < clock[1] < centre[1]:
        faults.append(f"clk: at x = {clock[1]:.3f}, outside the centre channel {centre[0]:.3f} to {centre[1]:.3f}")

    for fault in faults:
        print("FAIL", fault)
    print(f"{len(order)} pins in order, {len(pins)} placed signal pins, {len(faults)} faults")
    print("PIN ORDER PASS" if not faults else "PIN ORDER FAIL")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"PIN ORDER FAIL: cannot run: {error}")
        sys.exit(2)
