"""Stream a final DEF to GDS with the kit's cell layouts, and merge the partitions' own GDS at the top."""
import argparse
import os
import sys
import tempfile

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="the platform's KLayout technology, for its layer map")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True, help="cell layouts, then the partitions' GDS")
parser.add_argument("--blocks", nargs="*", default=[], help="partitions whose GDS is merged")
parser.add_argument("--empty", default="fakeram", help="start of the names of cells that have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.paths_relative_to_cwd = True

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

# the LEF views go, so that the kit's layouts take their place; vias from the DEF stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

block_files = {}
for path in args.gds:
    name = os.path.basename(os.path.dirname(os.path.abspath(path)))
    if name in args.blocks:
        block_files[name] = path
    else:
        layout.read(path)
kit_cells = {cell.name for cell in layout.each_cell() if not cell.is_empty()}

# a partition's own vias and cells would clash by name with the top's: they take the partition's name
# as a prefix, and its copies of the kit's cells are emptied, since the top already holds them
for block in args.blocks:
    if block not in block_files:
        sys.exit(f"merge_gds: no GDS for partition {block}")
    partition = db.Layout()
    partition.read(block_files[block])
    for cell in list(partition.each_cell()):
        if cell.name in kit_cells:
            cell.clear()
        elif cell.name != block and not cell.name.startswith(args.empty):
            cell.name = f"{block}_{cell.name}"
    with tempfile.TemporaryDirectory() as folder:
        renamed = os.path.join(folder, f"{block}.gds")
        partition.write(renamed)
        layout.read(renamed)

errors = 0
save = db.SaveLayoutOptions()
save.select_cell(top.cell_index())
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith(args.empty):
        print(f"merge_gds: cell {cell.name} has no layout")
        errors += 1
layout.write(args.out, save)
print(f"merge_gds: wrote {args.out}, {len(top.called_cells())} cells below {args.top}")
sys.exit(1 if errors else 0)
