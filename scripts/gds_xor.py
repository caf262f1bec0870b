#!/usr/bin/env python3
"""Layer-by-layer XOR of two chip GDS files; fails where a layer outside the allowed ones differs."""

import argparse
import re
import sys

import klayout.db as db


def layer_names(lyp):
    names = {}
    text = open(lyp).read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>([^<]*)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)", block)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="the kit's layer properties, for the layers' names")
    parser.add_argument("--allow", nargs="+", required=True,
                        help="layers, by name before the dot, whose every datatype may differ")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    names = layer_names(args.layers)
    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        if layout.cell(args.top) is None:
            sys.exit(f"{path}: no cell {args.top}")
        layouts.append(layout)
    if layouts[0].dbu != layouts[1].dbu:
        sys.exit("the two files have different database units")

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    store = db.DeepShapeStore()
    store.threads = args.threads
    changed = []
    lines = []
    for key in sorted(keys):
        regions = []
        for layout in layouts:
            index = layout.find_layer(db.LayerInfo(*key))
            top = layout.cell(args.top)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        count = difference.count()
        area = difference.area() * layouts[0].dbu ** 2
        name = names.get(key, f"{key[0]}/{key[1]}")
        lines.append(f"{key[0]}/{key[1]} {name}: {count} shapes, {area:.3f} um2 differ")
        if count:
            changed.append((key, name))
    allowed = set(args.allow)
    refused = [(key, name) for key, name in changed if name.split(".")[0] not in allowed]
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
        out.write(f"layers that differ: {', '.join(name for _, name in changed) or 'none'}\n")
        out.write(f"layers that differ outside {' '.join(sorted(allowed))}: "
                  f"{', '.join(name for _, name in refused) or 'none'}\n")
        out.write(f"gds xor {'FAIL' if refused else 'PASS'}: {len(keys)} layers compared\n")
    print(open(args.output).read(), end="")
    sys.exit(1 if refused else 0)


if __name__ == "__main__":
    main()
