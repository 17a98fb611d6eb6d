"""Layers whose drawn shapes differ between two GDS files of one block.

Usage: $PYTHON_EXE flow/mask_diff.py BEFORE.gds AFTER.gds

Each layer is compared hierarchically as merged polygons (XOR), and the
count of differing polygons and their area are printed. Cell names and
placements need not match, only the drawn result.
"""

import os
import re
import sys

import klayout.db as db

LAYER_NAMES = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout", "asap7.lyp")


def layer_names():
    names = {}
    with open(LAYER_NAMES) as file:
        text = file.read()
    for number, datatype, name in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", text):
        names[(int(number), int(datatype))] = name
    return names


def top_cell(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{path}: {len(tops)} top cells")
    return tops[0]


def main(before_path, after_path):
    layouts = []
    for path in (before_path, after_path):
        layout = db.Layout()
        layout.read(path)
        layouts.append((layout, top_cell(layout, path)))

    layers = set()
    for layout, _ in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    if not layers:
        sys.exit("no layers in either file")

    names = layer_names()
    store = db.DeepShapeStore()
    changed = 0
    print(f"{'layer':>8} {'name':<16} {'polygons':>9} {'area um2':>12}")
    for number, datatype in sorted(layers):
        regions = []
        for layout, top in layouts:
            index = layout.find_layer(number, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        count = difference.count()
        if count:
            changed += 1
            area = difference.area() * layouts[0][0].dbu ** 2
            name = names.get((number, datatype), "")
            print(f"{number:>5}/{datatype:<2} {name:<16} {count:>9} {area:>12.4f}")
    print(f"{changed} of {len(layers)} layers differ")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(*sys.argv[1:])
