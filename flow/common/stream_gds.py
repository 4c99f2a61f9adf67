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
parser.add_argument("--blocks", nargs="*", default=[], help="GDS of hardened blocks that the DEF places")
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


def same_content(cell_a, cell_b):
    source = cell_b.layout()
    for index in source.layer_indexes():
        target_index = cell_a.layout().find_layer(source.get_info(index))
        shapes_b = sorted(str(shape) for shape in cell_b.shapes(index).each())
        shapes_a = sorted(str(shape) for shape in cell_a.shapes(target_index).each()) if target_index is not None else []
        if shapes_a != shapes_b:
            return False
    return cell_a.child_instances() == cell_b.child_instances() == 0


# a block's GDS goes into its empty cell; the cells that it shares with the
# kit or the layout by name and content are used as they are, since reading
# the block's GDS on top of the layout added every kit cell's shapes a second
# time
def copy_block(source, source_cell, target_cell, mapping):
    for index in source.layer_indexes():
        target_cell.shapes(layout.layer(source.get_info(index))).insert(source_cell.shapes(index))
    for instance in source_cell.each_inst():
        child = source.cell(instance.cell_index)
        if child.cell_index() not in mapping:
            existing = layout.cell(child.name) if layout.has_cell(child.name) else None
            if existing is not None and same_content(existing, child):
                mapping[child.cell_index()] = existing.cell_index()
            else:
                created = layout.create_cell(child.name)
                mapping[child.cell_index()] = created.cell_index()
                copy_block(source, child, created, mapping)
        array = instance.cell_inst.dup()
        array.cell_index = mapping[child.cell_index()]
        target_cell.insert(array)


for gds in args.blocks:
    block = db.Layout()
    block.read(gds)
    tops = block.top_cells()
    if len(tops) != 1 or not layout.has_cell(tops[0].name):
        sys.exit(f"stream: {gds} must have one top cell that the DEF places")
    target = layout.cell(tops[0].name)
    if not target.is_empty():
        sys.exit(f"stream: {target.name} already has a layout")
    copy_block(block, tops[0], target, {})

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
