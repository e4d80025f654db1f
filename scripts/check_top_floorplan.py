#!/usr/bin/env python3
"""Check the placed henna_cbc top against its floorplan targets.

usage: check_top_floorplan.py PLACED.def CONFIG.mk PARTITION.lef
"""
import re
import sys

CHANNEL_MAX = 12.0
RATIO = (1.45, 1.55)
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_partition_size(path):
    text = open(path).read()
    match = re.search(r"MACRO\s+cbc_bank\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        raise ValueError(f"{path}: no SIZE for cbc_bank")
    return float(match.group(1)), float(match.group(2))


def routed_segments(section, units):
    """Wires and vias of a NETS or SPECIALNETS section as (net, layer, box or None)."""
    segments = []
    for net_text in section.split("\n    - ")[1:]:
        net = net_text.split()[0]
        for part in re.split(r"\+ ROUTED|\bNEW\b", net_text)[1:]:
            tokens = part.replace(";", " ").split()
            layer = tokens[0]
            points = []
            previous = (None, None)
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part):
                px = previous[0] if x == "*" else int(x) / units
                py = previous[1] if y == "*" else int(y) / units
                points.append((px, py))
                previous = (px, py)
            width = int(tokens[1]) / units if len(tokens) > 1 and tokens[1].isdigit() else 0.0
            if len(points) >= 2:
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                half = width / 2
                segments.append((net, layer, (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)))
            else:
                segments.append((net, layer, None))
    return segments


def main():
    if len(sys.argv) != 4:
        raise ValueError("usage: check_top_floorplan.py PLACED.def CONFIG.mk PARTITION.lef")
    text = open(sys.argv[1]).read()
    settings = read_config(sys.argv[2])
    width, height = read_partition_size(sys.argv[3])
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    faults = []
    report = []

    # outline
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    ratio = die_width / die_height
    report.append(f"outline {die_width:.3f} x {die_height:.3f} um, ratio {ratio:.3f}")
    if not RATIO[0] <= ratio <= RATIO[1]:
        faults.append(f"outline ratio {ratio:.3f} outside {RATIO[0]} to {RATIO[1]}")

    # partitions: rows, orientation, order
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    banks = {}
    for name, status, x, y, orient in re.findall(
            r"- (\S+) cbc_bank .*?\+ (FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
        banks[name] = (status, int(x) / units, int(y) / units, orient)
    expected = [f"u_bank{index}" for index in range(8)]
    if sorted(banks) != expected:
        raise ValueError(f"partitions in the layout: {sorted(banks)}, expected u_bank0 to u_bank7")
    for name in expected:
        status, x, y, orient = banks[name]
        index = int(name[-1])
        if status != "FIXED":
            faults.append(f"{name}: {status}, expected FIXED")
        if index < 4:
            if orient != "N":
                faults.append(f"{name}: orientation {orient}, expected N (R0, pins south onto the band)")
            if abs(y + height - die[3]) > 0.5:
                faults.append(f"{name}: top at {y + height:.3f}, not at the north edge {die[3]:.3f}")
        else:
            if orient != "FS":
                faults.append(f"{name}: orientation {orient}, expected FS (MX, pins north onto the band)")
            if abs(y - die[1]) > 0.5:
                faults.append(f"{name}: bottom at {y:.3f}, not at the south edge {die[1]:.3f}")
        if x < die[0] or x + width > die[2] + 1e-6:
            faults.append(f"{name}: outside the die")
    band = banks["u_bank0"][2] - (banks["u_bank4"][2] + height)
    report.append(f"band {band:.3f} um")

    # channels
    for row in (expected[:4], expected[4:]):
        for west, east in zip(row, row[1:]):
            if banks[east][2] != banks[west][2]:
                faults.append(f"{west} and {east}: not in one row")
            gap = banks[east][1] - (banks[west][1] + width)
            report.append(f"channel {west} to {east}: {gap:.3f} um")
            if gap > CHANNEL_MAX + 1e-6:
                faults.append(f"channel {west} to {east}: {gap:.3f} um, over {CHANNEL_MAX} um")
            if gap <= 0:
                faults.append(f"channel {west} to {east}: partitions overlap")

    # routing layers in the flow's settings
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    report.append(f"routing layers {low} to {high}")
    if high != "M7":
        faults.append(f"MAX_ROUTING_LAYER is {high}, expected M7")
    if low not in SIGNAL_LAYERS:
        faults.append(f"MIN_ROUTING_LAYER is {low}, expected M1 to M7")

    # signal pins and wires stay on M1 to M7
    pins_text = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for block in pins_text.split("\n    - ")[1:]:
        if "+ SPECIAL" in block or "USE POWER" in block or "USE GROUND" in block:
            continue
        for layer in re.findall(r"\+ LAYER (\S+)", block):
            if layer not in SIGNAL_LAYERS:
                faults.append(f"pin {block.split()[0]}: on {layer}")
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if nets:
        for net, layer, box in routed_segments(nets.group(1), units):
            if layer not in SIGNAL_LAYERS:
                faults.append(f"net {net}: wire on {layer}")

    # power: M8 and M9 mesh on both nets, no M7 power over a partition
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not special:
        raise ValueError("the layout has no power grid")
    segments = routed_segments(special.group(1), units)
    for net in ("VDD", "VSS"):
        for layer in ("M8", "M9"):
            count = sum(1 for n, l, box in segments if n == net and l == layer and box)
            report.append(f"{net} {layer} straps: {count}")
            if count == 0:
                faults.append(f"{net}: no {layer} straps")
    for net, layer, box in segments:
        if layer != "M7" or box is None:
            continue
        for name, (status, x, y, orient) in banks.items():
            if box[0] < x + width and box[2] > x and box[1] < y + height and box[3] > y:
                faults.append(f"{net}: M7 wire over {name} at {box}")

    for line in report:
        print(line)
    for fault in faults:
        print("FAIL", fault)
    print("TOP FLOORPLAN PASS" if not faults else "TOP FLOORPLAN FAIL")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"TOP FLOORPLAN FAIL: cannot run: {error}")
        sys.exit(2)
