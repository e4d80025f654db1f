#!/usr/bin/env python3
"""Check the LEF abstracts that are handed off: pins on the south edge, and the partition's layers."""

import argparse
import re
import sys

RECT = re.compile(r"RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")


def read_lef(path):
    """The one macro's size, pins (use and shapes by layer) and obstruction layers."""
    macro = None
    pins = {}
    obstructions = set()
    section = None
    pin = None
    layer = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                if macro:
                    raise ValueError(f"{path}:{number}: a second macro")
                macro = {"name": words[1]}
            elif keyword == "SIZE" and macro and section is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                section, pin, layer = "pin", words[1], None
                pins[pin] = {"use": "SIGNAL", "shapes": []}
            elif keyword == "USE" and section == "pin":
                pins[pin]["use"] = words[1]
            elif keyword == "OBS":
                section, layer = "obs", None
            elif keyword == "LAYER" and section in ("pin", "obs"):
                layer = words[1]
                if section == "obs":
                    obstructions.add(layer)
            elif keyword == "RECT" and section in ("pin", "obs"):
                match = RECT.match(line.strip())
                if not match or layer is None:
                    raise ValueError(f"{path}:{number}: cannot read {line.strip()}")
                if section == "pin":
                    pins[pin]["shapes"].append((layer, *map(float, match.groups())))
            elif keyword == "POLYGON" and section == "pin":
                raise ValueError(f"{path}:{number}: a polygon pin shape, which this check does not read")
            elif keyword == "END" and len(words) > 1 and section == "pin" and words[1] == pin:
                section, layer = None, None
            elif keyword == "END" and len(words) == 1 and section == "obs":
                section, layer = None, None
    if not macro or "size" not in macro:
        raise ValueError(f"{path}: no macro with a size")
    if not pins:
        raise ValueError(f"{path}: no pins")
    for name, found in pins.items():
        if not found["shapes"]:
            raise ValueError(f"{path}: pin {name} has no shape")
    macro["pins"] = pins
    macro["obstructions"] = obstructions
    return macro


def south_edge_faults(macro):
    faults = []
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in signals.items():
        if not any(shape[2] <= 1e-3 for shape in pin["shapes"]):
            faults.append(f"pin {name} does not reach the south edge")
    layers = sorted({shape[0] for pin in signals.values() for shape in pin["shapes"]})
    print(f"{macro['name']}: {len(signals)} signal pins on {', '.join(layers)}, "
          f"{len(signals) - len(faults)} of them on the south edge")
    return faults


def partition_faults(macro, free_layers, supply_layer):
    faults = []
    for layer in free_layers:
        if layer in macro["obstructions"]:
            faults.append(f"{layer} is obstructed")
        for name, pin in macro["pins"].items():
            if any(shape[0] == layer for shape in pin["shapes"]):
                faults.append(f"pin {name} has a shape on {layer}")
    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    if {pin["use"] for pin in supplies.values()} != {"POWER", "GROUND"}:
        faults.append("the supply pins lack a power or a ground net")
    width = macro["size"][0]
    for name, pin in supplies.items():
        layers = {shape[0] for shape in pin["shapes"]}
        if layers != {supply_layer}:
            faults.append(f"supply pin {name} is on {', '.join(sorted(layers))}, not {supply_layer} alone")
        # A strap runs across most of the block
        straps = [shape for shape in pin["shapes"]
                  if shape[0] == supply_layer and max(shape[3] - shape[1], shape[4] - shape[2]) > 0.8 * width]
        print(f"{macro['name']}: {name} has {len(straps)} straps on {supply_layer} of {len(pin['shapes'])} shapes")
        if not straps:
            faults.append(f"supply pin {name} has no strap across the block")
    print(f"{macro['name']}: obstructions on {', '.join(sorted(macro['obstructions']))}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", help="the partition's LEF: south-edge pins, supply pins on M6 straps, M7 and up free")
    parser.add_argument("--top", help="the top's LEF: south-edge pins")
    arguments = parser.parse_args()
    if not arguments.partition and not arguments.top:
        parser.error("give --partition or --top")

    faults = []
    try:
        if arguments.partition:
            macro = read_lef(arguments.partition)
            faults += south_edge_faults(macro)
            faults += partition_faults(macro, ("M7", "M8", "M9"), "M6")
        if arguments.top:
            macro = read_lef(arguments.top)
            faults += south_edge_faults(macro)
            for name, pin in macro["pins"].items():
                if pin["use"] in ("POWER", "GROUND"):
                    layers = sorted({shape[0] for shape in pin["shapes"]})
                    print(f"{macro['name']}: {name} on {', '.join(layers)}, {len(pin['shapes'])} shapes")
    except (OSError, ValueError, IndexError) as error:
        print(f"ABSTRACT CHECK FAIL: {error}")
        return 1
    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        print(f"ABSTRACT CHECK FAIL: {len(faults)} faults")
        return 1
    print("ABSTRACT CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
