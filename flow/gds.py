import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells")
parser.add_argument("--blocks", nargs="*", default=[], help="GDS files of hardened blocks, each with its top cell")
parser.add_argument("--black-boxes", nargs="*", default=[], help="macros that have no layout and stay empty")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# READ THE LAYOUT
# The reader looks for LEFs from the DEF's folder, so they are named in full here. A missing LEF would
# only cost the vias, or turn a block into an empty box, with a warning.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no cell {args.top} in {args.def_file}")

# CELL LAYOUTS
# Every cell but the top and the vias holds only its LEF view. It is emptied and takes its layout from
# the kit's GDS, so that the cells stay instances.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in args.cells:
    layout.read(path)

# BLOCK LAYOUTS
# A block's GDS holds the kit's cells again. Its top cell is copied in, and each cell below it is
# taken from the layout where one of that name is already there, so that no cell is merged twice.
def import_cell(source, cell, target):
    for layer in source.layer_indexes():
        shapes = cell.shapes(layer)
        if not shapes.is_empty():
            target.shapes(layout.layer(source.get_info(layer))).insert(shapes)
    for instance in cell.each_inst():
        child = source.cell(instance.cell_index)
        existing = layout.cell(child.name)
        if existing is None:
            existing = layout.create_cell(child.name)
            import_cell(source, child, existing)
        array = instance.cell_inst.dup()
        array.cell_index = existing.cell_index()
        target.insert(array)


for path in args.blocks:
    block = db.Layout()
    block.read(path)
    block_top = block.top_cell()
    target = layout.cell(block_top.name)
    if target is None:
        sys.exit(f"{path}: the design has no cell {block_top.name}")
    if block.dbu != layout.dbu:
        sys.exit(f"{path}: database unit {block.dbu} against {layout.dbu}")
    import_cell(block, block_top, target)

# OUTPUT
# Only the tree below the top is kept, so the library cells that the design does not use are dropped.
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(args.top)
result_top.copy_tree(top)

faults = 0
for cell in result.each_cell():
    if cell.cell_index() != result_top.cell_index() and cell.is_empty() and cell.name not in args.black_boxes:
        print(f"cell {cell.name} has no layout")
        faults += 1
    if cell.cell_index() != result_top.cell_index() and not cell.parent_cells():
        print(f"cell {cell.name} is not placed")
        faults += 1
if faults:
    sys.exit(f"{faults} faults, no GDS written")

result.write(args.out)
print(f"wrote {args.out}: {sum(1 for _ in result.each_cell())} cells")
