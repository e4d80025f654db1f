#!/usr/bin/env python3
"""Holds a level's spare cell groups to the spare grid's rules, from a placed or final DEF."""

import argparse
import os
import re
import sys

import numpy

DISTANCE_UM = 20.0
SPARE_NAME = re.compile(r"^spare_(g\d+)_(\w+)$")
NOT_DESIGN = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")


def read_config(path, settings=None):
    """Settings of a flow configuration, following its includes."""
    settings = {} if settings is None else settings
    for line in open(path):
        include = re.match(r"\s*-?include\s+(\S+)", line)
        if include:
            target = include.group(1)
            if not os.path.exists(target):
                target = os.path.join(os.path.dirname(path), target)
            read_config(target, settings)
            continue
        match = re.match(r"\s*export\s+(\w+)\s*([?+]?)=\s*(.*?)\s*$", line)
        if match:
            name, kind, value = match.groups()
            if kind == "+" and name in settings:
                settings[name] += " " + value
            elif kind != "?" or name not in settings:
                settings[name] = value
    return settings


def read_lef(paths):
    """Size, class and pin directions of every macro."""
    masters = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": None, "class": "", "outputs": set()}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                if words[1] == "OUTPUT":
                    master["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


class Def:
    def __init__(self, path):
        self.text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", self.text).group(1))
        self.components = {}
        for statement in section(self.text, "COMPONENTS").split(";"):
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                continue
            place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
            location = None
            if place:
                location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu, place.group(4))
            self.components[words[1]] = (words[2], location)
        self.regions = []
        for statement in section(self.text, "REGIONS").split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            for box in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                self.regions.append((words[1], tuple(int(v) / self.dbu for v in box)))
        self.port_direction = {}
        for statement in section(self.text, "PINS").split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            direction = re.search(r"\+\s*DIRECTION\s+(\S+)", statement)
            self.port_direction[words[1]] = direction.group(1) if direction else "INPUT"
        self.nets = {}
        self.net_of = {}
        self.pins_of = {}
        for statement in section(self.text, "NETS").split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            self.nets[words[1]] = connections
            for connection in connections:
                self.net_of[connection] = words[1]
                self.pins_of.setdefault(connection[0], []).append((connection[1], words[1]))


def box_of(design, masters, name):
    master, location = design.components[name]
    x, y, orient = location
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] - 1e-6 and first[2] > second[0] + 1e-6 and \
        first[1] < second[3] - 1e-6 and first[3] > second[1] + 1e-6


def drivers(design, masters, net):
    """Cell outputs and input ports on a net, as (component or PIN, pin)."""
    found = []
    for component, pin in design.nets.get(net, []):
        if component == "PIN":
            if design.port_direction.get(pin) == "INPUT":
                found.append((component, pin))
        elif pin in masters[design.components[component][0]]["outputs"]:
            found.append((component, pin))
    return found


def source(design, masters, net):
    """The first driver of a net that is no buffer or inverter, with the masters passed on the way."""
    passed = []
    for _ in range(64):
        found = drivers(design, masters, net)
        if len(found) != 1:
            return None, passed
        component, pin = found[0]
        if component == "PIN":
            return found[0], passed
        master = design.components[component][0]
        if not PASS_THROUGH.match(master):
            return found[0], passed
        passed.append(master)
        net = design.net_of.get((component, "A"))
        if net is None:
            return None, passed
    return None, passed


def halo_of(settings):
    if "SPARE_HALO" in settings:
        return tuple(float(v) for v in settings["SPARE_HALO"].split())
    place = [float(v) for v in settings.get("MACRO_PLACE_HALO", "0 0").split()]
    rows = (float(settings.get("MACRO_ROWS_HALO_X", 0)), float(settings.get("MACRO_ROWS_HALO_Y", 0)))
    return (max(place[0], rows[0]), max(place[1], rows[1]))


def write_probe(design, masters, groups, halo, path):
    """A copy of the DEF with the first group moved against a macro, inside its halo."""
    macros = [box_of(design, masters, name) for name, (master, location) in design.components.items()
              if location and masters[master]["class"].startswith("BLOCK")]
    if not macros or not groups:
        raise ValueError("no macro or no spare group to move")
    group = sorted(groups)[0]
    boxes = [box_of(design, masters, name) for name in groups[group]]
    left = min(box[0] for box in boxes)
    bottom = min(box[1] for box in boxes)
    macro = macros[0]
    shift_x = macro[2] + min(halo[0], 1.0) / 2 - left
    shift_y = (macro[1] + macro[3]) / 2 - bottom
    moved = set(groups[group])

    def move(match):
        statement = match.group(0)
        words = statement.split()
        if len(words) < 2 or words[1] not in moved:
            return statement
        return re.sub(r"(\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*)(-?\d+)\s+(-?\d+)",
                      lambda m: "%s%d %d" % (m.group(1), int(m.group(2)) + round(shift_x * design.dbu),
                                            int(m.group(3)) + round(shift_y * design.dbu)), statement)

    start = design.text.index("\nCOMPONENTS")
    end = design.text.index("END COMPONENTS")
    components = re.sub(r"-[^;]*;", move, design.text[start:end])
    with open(path, "w") as out:
        out.write(design.text[:start] + components + design.text[end:])
    print(f"probe: {group} moved by ({shift_x:.2f}, {shift_y:.2f}) um, against the macro at {macro[:2]}, into {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--config", required=True, help="the level's flow configuration")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--min-groups", type=int, help="fewest groups (else SPARE_MIN_GROUPS)")
    parser.add_argument("--distance", type=float, default=DISTANCE_UM, help="largest distance to a group, um")
    parser.add_argument("--probe", metavar="OUT", help="write a copy with one group moved into a halo, then stop")
    args = parser.parse_args()

    settings = read_config(args.config)
    masters = read_lef(args.lef)
    design = Def(args.def_file)
    missing = sorted({master for master, location in design.components.values() if master not in masters})
    if missing:
        raise ValueError(f"no LEF for {', '.join(missing[:5])}")
    halo = halo_of(settings)
    values = [float(v) for v in settings.get("SPARE_KEEPOUTS", "").split()]
    if len(values) % 4:
        raise ValueError("SPARE_KEEPOUTS needs four numbers a box")
    keepouts = [tuple(values[i:i + 4]) for i in range(0, len(values), 4)]
    minimum = args.min_groups if args.min_groups is not None else int(settings.get("SPARE_MIN_GROUPS", 0))
    if minimum <= 0:
        raise ValueError("no minimum group count: give --min-groups or SPARE_MIN_GROUPS")

    groups = {}
    for name in design.components:
        match = SPARE_NAME.match(name)
        if match:
            groups.setdefault(match.group(1), []).append(name)
    if args.probe:
        write_probe(design, masters, groups, halo, args.probe)
        return 0

    results = []

    def item(ok, text):
        results.append(ok)
        print(("PASS " if ok else "FAIL ") + text)

    # Groups and their cells
    spares = [name for cells in groups.values() for name in cells]
    unplaced = [name for name in spares if design.components[name][1] is None]
    sizes = sorted(len(cells) for cells in groups.values())
    design_cells = [name for name, (master, location) in design.components.items()
                    if not SPARE_NAME.match(name) and masters[master]["class"].startswith("CORE")
                    and not NOT_DESIGN.match(master) and "WELLTAP" not in masters[master]["class"]
                    and "SPACER" not in masters[master]["class"]]
    item(len(groups) >= minimum, f"groups: {len(groups)}, at least {minimum}")
    if sizes:
        item(not unplaced, f"spare cells: {len(spares)} in groups of {sizes[0]} to {sizes[-1]}, "
             f"{len(unplaced)} unplaced; design cells {len(design_cells)} "
             f"(spares {100.0 * len(spares) / max(1, len(spares) + len(design_cells)):.2f}% of both)")
    if not groups or unplaced:
        print("SPARES FAIL")
        return 1

    # Distance from every design cell's centre to the nearest group's centre
    centres = {}
    for group, cells in groups.items():
        boxes = [box_of(design, masters, name) for name in cells]
        centres[group] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                          (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
    placed = [name for name in design_cells if design.components[name][1] is not None]
    boxes = numpy.array([box_of(design, masters, name) for name in placed])
    cell_centres = numpy.stack([(boxes[:, 0] + boxes[:, 2]) / 2, (boxes[:, 1] + boxes[:, 3]) / 2], axis=1)
    names = sorted(centres)
    group_centres = numpy.array([centres[group] for group in names])
    distances = numpy.hypot(cell_centres[:, None, 0] - group_centres[None, :, 0],
                            cell_centres[:, None, 1] - group_centres[None, :, 1])
    nearest = distances.min(axis=1)
    worst = int(nearest.argmax())
    far = int((nearest > args.distance).sum())
    item(far == 0, f"distance: largest {nearest[worst]:.2f} um (Euclidean, centre to centre) from {placed[worst]} "
         f"to {names[int(distances[worst].argmin())]}, at most {args.distance:.1f} um; {far} of {len(placed)} cells farther")

    # No spare in a macro's halo, a keep-out or a region
    macros = [(name, box_of(design, masters, name)) for name, (master, location) in design.components.items()
              if location and masters[master]["class"].startswith("BLOCK")]
    zones = [(f"halo of {name}", (box[0] - halo[0], box[1] - halo[1], box[2] + halo[0], box[3] + halo[1]))
             for name, box in macros]
    zones += [(f"keep-out {box}", box) for box in keepouts]
    zones += [(f"region {name}", box) for name, box in design.regions]
    inside = []
    for name in spares:
        box = box_of(design, masters, name)
        for zone, area in zones:
            if overlaps(box, area):
                inside.append(f"{name} in {zone}")
    item(not inside, f"halos ({halo[0]:g} x {halo[1]:g} um round {len(macros)} macros), {len(keepouts)} keep-outs "
         f"and {len(design.regions)} region boxes: {len(inside)} spare cells inside"
         + (f", first {inside[0]}" if inside else ""))

    # Gates on their group's tie cell, outputs open
    faults = []
    for name in spares:
        master = design.components[name][0]
        kind = SPARE_NAME.match(name).group(2)
        if kind == "tie" or master.startswith("SDFH"):
            continue
        for pin, net in design.pins_of.get(name, []):
            if pin in masters[master]["outputs"]:
                if len(design.nets[net]) > 1:
                    faults.append(f"{name}/{pin} drives {net}")
            else:
                found = drivers(design, masters, net)
                if len(found) != 1 or not design.components.get(found[0][0], ("",))[0].startswith("TIE"):
                    faults.append(f"{name}/{pin} not on a tie cell")
    item(not faults, f"spare gates: inputs on tie cells, outputs open; {len(faults)} faults"
         + (f", first {faults[0]}" if faults else ""))

    # Spare flops on a chain and on the ungated clock or its tree
    flops = [name for name in spares if design.components[name][0].startswith("SDFH")]
    off_chain = []
    off_clock = []
    for name in flops:
        net = design.net_of.get((name, "SI"))
        driver, passed = source(design, masters, net) if net else (None, [])
        if driver is None or not (driver[0] == "PIN" and driver[1].startswith("scan_in")
                                  or driver[0] != "PIN" and re.match(r"^(SDFH|DLL)", design.components[driver[0]][0])):
            off_chain.append(f"{name}/SI from {driver}")
        output = design.net_of.get((name, "QN"))
        if output is None or len(design.nets[output]) < 2:
            off_chain.append(f"{name}/QN drives nothing")
        net = design.net_of.get((name, "CLK"))
        driver, passed = source(design, masters, net) if net else (None, [])
        if driver != ("PIN", "clk"):
            off_clock.append(f"{name}/CLK from {driver}")
    item(not off_chain, f"spare flops on a scan chain: {len(flops) - len(off_chain)} of {len(flops)}"
         + (f", first fault {off_chain[0]}" if off_chain else ""))
    item(not off_clock, f"spare flops on the clock port's net or its tree, no clock gate: "
         f"{len(flops) - len(off_clock)} of {len(flops)}" + (f", first fault {off_clock[0]}" if off_clock else ""))

    print("SPARES PASS" if all(results) else "SPARES FAIL")
    return 0 if all(results) else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"SPARES FAIL: cannot run: {error}")
        sys.exit(2)
