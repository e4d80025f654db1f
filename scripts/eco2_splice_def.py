#!/usr/bin/env python3
"""Splice the wiring of ECO 2's routed nets into the patched DEF, and compare the result
with the base top's DEF: cells added, removed, resized and moved, nets rerouted, spare
gates taken, and the layers that the rerouted nets use."""

import argparse
import json
import re
import sys

UPPER_LAYERS = {"M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "Pad"}


def read_def(path):
    """The DEF as lines, with the line range and blocks of its sections."""
    lines = open(path).read().split("\n")
    sections = {}
    for index, line in enumerate(lines):
        match = re.match(r"^(VIAS|COMPONENTS|NETS|SPECIALNETS)\s+\d+\s*;", line)
        if match:
            start = index
            name = match.group(1)
        elif re.match(r"^END (VIAS|COMPONENTS|NETS|SPECIALNETS)\s*$", line):
            sections[line.split()[1]] = (start, index)
    return lines, sections


def blocks(lines, section_range):
    """Name and text of every item of a section, in order."""
    start, end = section_range
    items = []
    current = None
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            current = [line]
            items.append((line.split()[1], current))
        elif current is not None:
            current.append(line)
    return [(name, "\n".join(text)) for name, text in items]


def split_net(text):
    """Connections and wiring of a net block."""
    head, _, wiring = text.partition("+ ROUTED")
    pins = sorted(re.findall(r"\( (\S+) (\S+) \)", head.split("+")[0]))
    return pins, ("+ ROUTED" + wiring) if wiring else ""


def wiring_layers(wiring, vias):
    layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", wiring))
    for name in re.findall(r"\) (\w+)(?: |$|\n| ;)", wiring):
        layers |= vias.get(name, set())
    return layers


def via_layers(lines, sections):
    vias = {}
    if "VIAS" in sections:
        for name, text in blocks(lines, sections["VIAS"]):
            layers = set(re.findall(r"\+ RECT (\w+)", text))
            match = re.search(r"\+ LAYERS (\w+) (\w+) (\w+)", text)
            if match:
                layers |= set(match.groups())
            vias[name] = layers
    return vias


def components(lines, sections):
    cells = {}
    for name, text in blocks(lines, sections["COMPONENTS"]):
        fields = text.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        cells[name] = (fields[2], place.groups()[1:] if place else None)
    return cells


def changed_nets(path):
    """Names of the changed nets and whether each keeps its wiring (anchored)"""
    nets = {}
    for line in open(path):
        line = line.strip()
        if not line:
            continue
        if line.startswith("{"):
            name, rest = line[1:].split("}", 1)
        else:
            name, _, rest = line.partition(" ")
        nets[name] = rest.strip().startswith("anchor")
    return nets


SEGMENT = re.compile(r"^(\w+) \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)$")


def merge_segments(statements):
    """Statements of one net with overlapping straight segments of a layer merged, as where
    a routed branch ends on the kept wiring that it joins"""
    segments = []
    others = []
    for statement in statements:
        match = SEGMENT.match(statement)
        if not match:
            others.append(statement)
            continue
        layer, x1, y1, x2, y2 = match.groups()
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        if x1 == x2:
            segments.append([layer, "x", x1, min(y1, y2), max(y1, y2)])
        elif y1 == y2:
            segments.append([layer, "y", y1, min(x1, x2), max(x1, x2)])
        else:
            others.append(statement)
    merged = True
    while merged:
        merged = False
        for i, a in enumerate(segments):
            for b in segments[i + 1:]:
                if a[:3] == b[:3] and a[3] < b[4] and b[3] < a[4]:
                    a[3], a[4] = min(a[3], b[3]), max(a[4], b[4])
                    segments.remove(b)
                    merged = True
                    break
            if merged:
                break
    result = []
    for layer, axis, fixed, low, high in segments:
        if axis == "x":
            result.append(f"{layer} ( {fixed} {low} ) ( * {high} )")
        else:
            result.append(f"{layer} ( {low} {fixed} ) ( {high} * )")
    return result + others


def statements_of(wiring):
    return [" ".join(part.split()) for part in re.split(r"\n\s*(?:NEW|\+ ROUTED) ", "\n" + wiring.rstrip().rstrip(";"))
            if part.strip()]


def upper_statements(wiring, vias):
    """Statements of a net's wiring on M6 and above, or with a via that reaches them"""
    found = set()
    for statement in statements_of(wiring):
        layers = {statement.split()[0]} | wiring_layers("NEW " + statement, vias)
        if layers & UPPER_LAYERS:
            found.add(statement.rstrip(" ;"))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="DEF of the patched database, changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--changed", required=True, help="names of the changed nets, one a line")
    parser.add_argument("--base", required=True, help="the base top's final DEF")
    parser.add_argument("--spare-map", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    anchored = changed_nets(args.changed)
    changed = set(anchored)
    lines, sections = read_def(args.patched)
    routed_lines, routed_sections = read_def(args.routed)
    routed_nets = dict(blocks(routed_lines, routed_sections["NETS"]))

    # Vias that the router made go into the patched DEF's own list
    patched_vias = dict(blocks(lines, sections["VIAS"])) if "VIAS" in sections else {}
    new_vias = []
    if "VIAS" in routed_sections:
        for name, text in blocks(routed_lines, routed_sections["VIAS"]):
            if name not in patched_vias:
                new_vias.append(text)
            elif patched_vias[name] != text:
                sys.exit(f"eco2_splice_def: the via {name} differs between the two DEFs")

    # Changed nets take their routed block, which must have the same connections
    patched_nets = dict(blocks(lines, sections["NETS"]))
    for name in changed:
        if name not in routed_nets or name not in patched_nets:
            sys.exit(f"eco2_splice_def: no net {name} in both DEFs")
        if not anchored[name] and split_net(patched_nets[name])[0] != split_net(routed_nets[name])[0]:
            sys.exit(f"eco2_splice_def: the net {name} has other pins in the routed DEF")

    # An anchored net keeps its own wiring and gains the routed branch
    def spliced_block(name):
        if not anchored[name]:
            return routed_nets[name]
        head, wiring = patched_nets[name].split("+ ROUTED", 1) if "+ ROUTED" in patched_nets[name] \
            else (patched_nets[name].rstrip().rstrip(";"), "")
        statements = merge_segments(statements_of(wiring) + statements_of(split_net(routed_nets[name])[1]))
        if not statements:
            return patched_nets[name]
        return head.rstrip() + "\n      + ROUTED " + "\n      NEW ".join(statements) + " ;"

    output = []
    start, end = sections["NETS"]
    spliced = set()
    current = None
    for index, line in enumerate(lines):
        if index == sections.get("VIAS", (None, None))[1] and new_vias:
            output.extend(new_vias)
        if start < index < end and line.startswith("    - "):
            current = line.split()[1]
            if current in changed:
                spliced.add(current)
                output.append(spliced_block(current))
                continue
        elif start < index < end and current in changed and not line.startswith("    - "):
            continue
        output.append(line)
    missing = changed - spliced
    if missing:
        sys.exit(f"eco2_splice_def: changed nets not in the patched DEF: {sorted(missing)[:5]}")
    text = "\n".join(output)
    if new_vias:
        text = re.sub(r"^VIAS (\d+) ;", lambda m: f"VIAS {int(m.group(1)) + len(new_vias)} ;", text, count=1, flags=re.M)
    open(args.output, "w").write(text)

    # The result against the base
    final_lines, final_sections = read_def(args.output)
    base_lines, base_sections = read_def(args.base)
    vias = via_layers(final_lines, final_sections)
    base_cells = components(base_lines, base_sections)
    final_cells = components(final_lines, final_sections)
    added = sorted(set(final_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(final_cells))
    resized = sorted(name for name in set(base_cells) & set(final_cells) if base_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in set(base_cells) & set(final_cells) if base_cells[name][1] != final_cells[name][1])

    base_nets = {name: split_net(text) for name, text in blocks(base_lines, base_sections["NETS"])}
    final_nets = {name: split_net(text) for name, text in blocks(final_lines, final_sections["NETS"])}
    rerouted = sorted(name for name, (pins, wiring) in final_nets.items()
                      if name not in base_nets or base_nets[name][1] != wiring)
    reconnected = sorted(name for name, (pins, wiring) in final_nets.items()
                         if name not in base_nets or base_nets[name][0] != pins)
    dropped = sorted(set(base_nets) - set(final_nets))
    layers = set()
    upper = []
    for name in rerouted:
        old_statements = set(statements_of(base_nets[name][1])) if name in base_nets else set()
        for statement in set(statements_of(final_nets[name][1])) - old_statements:
            layers |= {statement.split()[0]} | wiring_layers("NEW " + statement, vias)
        before = upper_statements(base_nets[name][1], vias) if name in base_nets else set()
        if upper_statements(final_nets[name][1], vias) != before:
            upper.append(name)
    unrouted = sorted(name for name in changed if not final_nets[name][1] and len(final_nets[name][0]) > 1)
    spares = sorted(line.split()[1] for line in open(args.spare_map) if line.strip() and not line.startswith("#"))

    report = {
        "spare_gates_used": len(spares),
        "cells_added": len(added),
        "cells_removed": len(removed),
        "cells_resized": len(resized),
        "cells_moved": len(moved),
        "nets_rerouted": len(rerouted),
        "nets_reconnected": len(reconnected),
        "nets_dropped": len(dropped),
        "rerouted_layers": sorted(layers),
        "changed_on_m6_or_above": upper,
        "kept_wiring_on_m6_or_above": sorted(name for name in changed if anchored[name]),
        "unrouted": unrouted,
        "vias_added": len(new_vias),
        "added": added[:20],
        "removed": removed[:20],
        "resized": resized[:20],
        "moved": moved[:20],
        "rerouted": rerouted,
        "not_in_changed_list": sorted(set(rerouted) - changed),
    }
    json.dump(report, open(args.report, "w"), indent=1)
    print(f"eco2_splice_def: {len(spliced)} nets spliced, {len(new_vias)} vias added; against the base: "
          f"{len(added)} cells added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved, "
          f"{len(rerouted)} nets rerouted on {','.join(sorted(layers))}, {len(spares)} spare gates used")
    if added or removed or resized or moved or upper or unrouted or dropped or set(rerouted) - changed:
        sys.exit("eco2_splice_def: the result is not a metal-only change below M6, see " + args.report)


if __name__ == "__main__":
    main()
