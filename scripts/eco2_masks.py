#!/usr/bin/env python3
"""Layers of the top's GDS that ECO 2 changed: the XOR by layer of the top cell's wiring
(its own shapes and its vias), with every other cell and its placements checked to be
the same in both GDS files."""

import argparse
import json
import re
import sys

import klayout.db as db


def layer_names(lyp):
    names = {}
    if lyp:
        text = open(lyp).read()
        for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<@]*)", text):
            parts = name.split()
            if len(parts) >= 5:
                names[source.strip()] = f"{parts[3]} {parts[4]}"
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", default="henna_cbc")
    parser.add_argument("--layer-properties", help="KLayout .lyp file, for layer names")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    names = layer_names(args.layer_properties)
    before = db.Layout()
    before.read(args.before)
    after = db.Layout()
    after.read(args.after)
    top_before = before.cell(args.top)
    top_after = after.cell(args.top)
    if top_before is None or top_after is None:
        sys.exit(f"eco2_masks: no cell {args.top} in both files")

    # Every other cell, and the placements in the top cell, must be the same
    faults = []
    cells_before = {cell.name: cell for cell in before.each_cell() if cell.name != args.top and not cell.name.startswith("VIA_")}
    cells_after = {cell.name: cell for cell in after.each_cell() if cell.name != args.top and not cell.name.startswith("VIA_")}
    if set(cells_before) != set(cells_after):
        faults.append(f"cells differ: {sorted(set(cells_before) ^ set(cells_after))[:5]}")
    for name in set(cells_before) & set(cells_after):
        for info in before.layer_infos():
            count_before = cells_before[name].shapes(before.layer(info)).size()
            index_after = after.find_layer(info)
            count_after = cells_after[name].shapes(index_after).size() if index_after is not None else 0
            if count_before != count_after:
                faults.append(f"cell {name} differs on {info}")
                break

    # The DEF's vias come in as cells named VIA_*, placed in the top cell with the wiring
    def is_via(layout, index):
        return layout.cell(index).name.startswith("VIA_")

    def placements(layout, top):
        return sorted(f"{layout.cell(instance.cell_index).name} {instance.dcplx_trans}" for instance in top.each_inst()
                      if not is_via(layout, instance.cell_index))

    def wiring(layout, top, index):
        if index is None:
            return db.Region()
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells([cell.cell_index() for cell in layout.each_cell()
                               if cell.cell_index() != top.cell_index() and not is_via(layout, cell.cell_index())])
        return db.Region(shapes)

    if placements(before, top_before) != placements(after, top_after):
        faults.append("the top cell's placements differ")

    # Own shapes of the top cell by layer
    infos = {str(info): info for info in list(before.layer_infos()) + list(after.layer_infos())}
    layers = []
    dbu = before.dbu
    for key in sorted(infos, key=lambda k: (infos[k].layer, infos[k].datatype)):
        info = infos[key]
        index_before = before.find_layer(info)
        index_after = after.find_layer(info)
        difference = wiring(before, top_before, index_before) ^ wiring(after, top_after, index_after)
        area = difference.area() * dbu * dbu
        layers.append({
            "layer": f"{info.layer}/{info.datatype}",
            "name": names.get(f"{info.layer}/{info.datatype}", ""),
            "changed": not difference.is_empty(),
            "xor_area_um2": round(area, 4),
            "xor_polygons": difference.count(),
        })
    changed = [layer for layer in layers if layer["changed"]]
    report = {"faults": faults, "changed": [f"{layer['layer']} {layer['name']}" for layer in changed], "layers": layers}
    json.dump(report, open(args.report, "w"), indent=1)
    for layer in layers:
        print(f"{layer['layer']:>7} {layer['name']:<16} {'changed' if layer['changed'] else 'same':<8} "
              f"{layer['xor_area_um2']:>10.4f} um2 {layer['xor_polygons']:>6} polygons")
    print("eco2_masks: layers changed: " + (", ".join(report["changed"]) or "none"))
    if faults:
        sys.exit("eco2_masks: " + "; ".join(faults))


if __name__ == "__main__":
    main()
