"""Streams the routed DEF to GDS, with the cells' own layouts in place of their LEF views."""
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True, help="KLayout technology file")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the library cells")
parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
# LEF paths in the technology file count from the DEF's folder, so the LEFs are named here in full.
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
# Cells come out empty and take their layout from the library GDS below.
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"def2gds: no cell {args.top} in {args.def_file}")
placed = {layout.cell(index).name for index in top.each_child_cell()}

# LIBRARY LAYOUTS
for gds in args.gds:
    layout.read(gds)

allow = re.compile(args.allow_empty) if args.allow_empty else None
empty = []
for name in sorted(placed):
    cell = layout.cell(name)
    if cell.is_empty() or cell.bbox().empty():
        if allow and allow.fullmatch(name):
            continue
        empty.append(name)
if empty:
    sys.exit("def2gds: cells without a layout: " + " ".join(empty))

# Cells that the design does not use are dropped.
keep = {top.cell_index()}
keep.update(top.called_cells())
for cell in list(layout.each_cell()):
    if cell.cell_index() not in keep:
        layout.delete_cell(cell.cell_index())

layout.write(args.out)
print(f"def2gds: {args.out} with {len(placed)} cell masters")
