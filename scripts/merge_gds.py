#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

from write_gds import gds_options

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
args = parser.parse_args()

# layer map and LEF files by full path, so that the DEF may lie anywhere
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), config.map_file)
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"{args.def_file} has no cell {args.top}")

# every cell but the vias made from the DEF takes its layout from the GDS files
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    layout.read(path)

result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(args.top)
result_top.copy_tree(top)

# the kit's SRAM view holds a few empty leaf cells of its own
allowed = re.compile(args.allow_empty) if args.allow_empty else None
empty = sorted(cell.name for cell in result.each_cell()
               if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)))
for name in empty:
    print(f"cell {name} has no layout")
if empty:
    sys.exit(1)

result.write(args.output, gds_options())
print(f"wrote {args.output} with {result.cells()} cells")
