#!/usr/bin/env python3
"""Compare two GDS files of one block layer by layer: the routing and via shapes outside the library
cells, and the placed library cells themselves. Gives the layers, and so the masks, that differ."""

import argparse
import re
import sys

import klayout.db as db

CELL = re.compile(r"_ASAP7_75t_|^fakeram")


def fail(message):
    print(f"gds_layers: FAIL, {message}")
    sys.exit(1)


def layer_names(technology):
    text = open(technology).read()
    names = {}
    for entry in re.findall(r"layer_map\(([^)]*)\)", text):
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", entry):
            names[(int(layer), int(datatype))] = name
    if not names:
        fail(f"no layer map in {technology}")
    return names


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def placements(layout, top):
    found = set()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if CELL.search(name):
            found.add((name, str(instance.trans)))
    return found


def wiring(layout, top, info):
    index = layout.find_layer(info)
    if index is None:
        return db.Region()
    iterator = top.begin_shapes_rec(index)
    iterator.unselect_cells([cell.cell_index() for cell in layout.each_cell() if CELL.search(cell.name)])
    region = db.Region(iterator)
    region.merge()
    return region


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--technology", required=True, help="the platform's KLayout technology file, for layer names")
    parser.add_argument("base")
    parser.add_argument("changed")
    args = parser.parse_args()

    names = layer_names(args.technology)
    base, base_top = load(args.base)
    changed, changed_top = load(args.changed)
    if base.dbu != changed.dbu:
        fail("the two files have different database units")
    same_cells = placements(base, base_top) == placements(changed, changed_top)
    infos = {(info.layer, info.datatype) for layout in (base, changed) for info in layout.layer_infos()}
    print(f"{'layer':<10} {'base polygons':>14} {'changed polygons':>17} {'differing area um2':>19}  masks")
    differ = []
    for key in sorted(infos):
        name = names.get(key, f"{key[0]}/{key[1]}")
        info = db.LayerInfo(*key)
        first, second = wiring(base, base_top, info), wiring(changed, changed_top, info)
        area = (first ^ second).area() * base.dbu * base.dbu
        if first.is_empty() and second.is_empty():
            continue
        print(f"{name:<10} {first.count():>14} {second.count():>17} {area:>19.4f}  {'new' if area else 'same'}")
        if area:
            differ.append(name)
    print(f"library cells: {'the same cells in the same places' if same_cells else 'DIFFER'}")
    print(f"gds_layers: {len(differ)} layers differ outside the library cells: {' '.join(differ) or 'none'}")
    if not same_cells:
        fail("the placed library cells differ")


if __name__ == "__main__":
    main()
