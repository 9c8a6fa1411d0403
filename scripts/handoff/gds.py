"""Read back a level's GDS: one top cell of the level's name over the die, layouts for every cell but the SRAMs,
whose kit views have none, and at the top each partition's cells as in that partition's own GDS."""
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--pins", required=True, help="pins.tsv of the layout, for the die")
parser.add_argument("--blocks", nargs="*", default=[], help="PARTITION=GDS of each partition that the top holds")
parser.add_argument("--empty", default="fakeram", help="start of the names of cells that have no layout")
args = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)
    print(f"gds: FAIL {text}")


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"gds: FAIL {path} can't be read: {str(error).splitlines()[0]}")
    return layout


die = None
for line in open(args.pins):
    fields = line.split("\t")
    if fields[0] == "die":
        die = [float(value) for value in fields[1:5]]
if die is None:
    sys.exit(f"gds: FAIL no die in {args.pins}")

layout = load(args.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    sys.exit(f"gds: FAIL top cells {tops}, expected {args.top}")
top = layout.cell(args.top)
box = top.dbbox()
if box.left < die[0] - 1e-3 or box.bottom < die[1] - 1e-3 or box.right > die[2] + 1e-3 or box.top > die[3] + 1e-3:
    fail(f"the layout of {args.top} ({box}) reaches outside the die {die}")
if box.width() < 0.99 * (die[2] - die[0]) or box.height() < 0.99 * (die[3] - die[1]):
    fail(f"the layout of {args.top} ({box}) covers less than the die {die}")

empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty())
bare = [name for name in empty if not name.startswith(args.empty)]
if bare:
    fail(f"{len(bare)} cells without layout: {' '.join(bare[:5])}")
print(f"gds: {args.top}, {len(top.called_cells())} cells below it, {len(empty)} empty SRAM cells "
      f"({' '.join(sorted(set(empty)))})")


def signature(cell, layout):
    """shapes by layer and instances by child name, of the cell itself"""
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = {}
    for instance in cell.each_inst():
        name = instance.cell.name
        children[name] = children.get(name, 0) + instance.size()
    return shapes, children


# each partition as merged at the top, against the partition's own GDS
for pair in args.blocks:
    block, path = pair.split("=", 1)
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == block for _ in range(instance.size()))
    if placed == 0:
        fail(f"no instance of {block} in {args.top}")
        continue
    own = load(path)
    own_top = own.cell(block)
    if own_top is None:
        fail(f"no cell {block} in {path}")
        continue
    kit = {layout.cell(index).name for index in top.called_cells()} - {block}
    compared = 0
    for index in [own_top.cell_index()] + list(own_top.called_cells()):
        cell = own.cell(index)
        if cell.name.startswith(args.empty):
            continue
        name = block if cell.name == block else f"{block}_{cell.name}"
        merged = layout.cell(name)
        if merged is None:
            if cell.name in kit:
                continue
            fail(f"{block}: cell {cell.name} is missing at the top")
            continue
        own_shapes, own_children = signature(cell, own)
        shapes, children = signature(merged, layout)
        renamed = {}
        for child, count in own_children.items():
            key = child if child == block or child.startswith(args.empty) or layout.cell(f"{block}_{child}") is None else f"{block}_{child}"
            renamed[key] = count
        if shapes != own_shapes or children != renamed:
            fail(f"{block}: cell {cell.name} differs from the partition's own GDS")
        compared += 1
    print(f"gds: {block}, {placed} instances, {compared} cells equal to {path}")

if failures:
    sys.exit(1)
print("gds: PASS")
