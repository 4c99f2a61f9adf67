import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="the platform's KLayout technology, for its layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="", help="cells that may have no layout, as a regular expression")
args = parser.parse_args()

# the LEF paths count from the DEF's folder, so they are made absolute here: a
# relative path to the slice view was not found from the top's folder, the
# reader made an empty cell of the slice, and the mirrored slices landed
# 70.4 um off their places (signoff lvs, gds/cells, top run)
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False
# paths are read whole: split into two-point segments, a path whose first or
# last segment is shorter than half its width lost wires (signoff lvs,
# gds/wires, slice run rdu_slice: two M2 wires missing)
options.lefdef_config.joined_paths = True

layout = db.Layout()
layout.read(args.def_file, options)
if not layout.has_cell(args.top):
    sys.exit(f"stream: {args.top} is not in {args.def_file}")
top_index = layout.cell(args.top).cell_index()

# cells keep their names and take their layout from the kit's GDS; the vias
# that the DEF reader made stay as they are
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in args.gds:
    layout.read(gds)

streamed = db.Layout()
streamed.dbu = layout.dbu
top = streamed.create_cell(args.top)
top.copy_tree(layout.cell(args.top))

errors = []
allowed = re.compile(args.allow_empty) if args.allow_empty else None
for cell in streamed.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"stream: {cell.name} has no layout and stays an empty cell")
        else:
            errors.append(f"{cell.name} has no layout")
    elif cell.name != args.top and cell.parent_cells() == 0:
        errors.append(f"{cell.name} is placed nowhere")
if errors:
    sys.exit("stream: " + "; ".join(errors))

streamed.write(args.out)
instances = sum(1 for _ in streamed.cell(args.top).each_inst())
print(f"stream: {args.out}, {instances} instances, {streamed.cells()} cells")
