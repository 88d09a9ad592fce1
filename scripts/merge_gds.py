# Top GDS with a hardened block's layout merged into its empty cell (klayout -zz -r)
# Variables by -rd: top_gds, block_gds, block (cell name), block_lef, out_gds, and allow_empty
# (a regex for macros that have no layout and stay black boxes).
import re
import sys

import pya

errors = []


def shapes_by_layer(layout, cell):
    found = {}
    for index in layout.layer_indexes():
        region = pya.Region(cell.begin_shapes_rec(index))
        if not region.is_empty():
            info = layout.get_info(index)
            found[(info.layer, info.datatype)] = region
    return found


def abstract_size(path, name):
    text = open(path).read()
    macro = re.search(rf"MACRO\s+{re.escape(name)}\b(.*?)END\s+{re.escape(name)}\b", text, re.S)
    size = macro and re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
    if not size:
        print(f"merge_gds: no SIZE of {name} in {path}")
        sys.exit(1)
    return float(size.group(1)), float(size.group(2))


top_layout = pya.Layout()
top_layout.read(top_gds)
block_layout = pya.Layout()
block_layout.read(block_gds)

# The top must hold the block as an empty cell, and the block's layout must lie on its abstract
slot = top_layout.cell(block)
if slot is None or not slot.is_empty():
    print(f"merge_gds: {top_gds} has no empty cell {block} to fill")
    sys.exit(1)
tops = block_layout.top_cells()
if len(tops) != 1 or tops[0].name != block:
    print(f"merge_gds: {block_gds} has top cells {[cell.name for cell in tops]}, not {block} alone")
    sys.exit(1)
width, height = abstract_size(block_lef, block)
outline = pya.DBox(0, 0, width, height)
box = tops[0].dbbox()
print(f"merge_gds: {block} layout {box} on abstract {outline}")
if not box.inside(outline):
    errors.append(f"{block} layout {box} leaves its abstract {outline}")

# Cells of both files (standard cells, vias) are read once. Two that share a name and differ
# would leave the block with the top's version, so they are compared first.
shared = 0
for cell in block_layout.each_cell():
    other = top_layout.cell(cell.name)
    if cell.name == block or other is None or other.is_empty():
        continue
    shared += 1
    mine = shapes_by_layer(block_layout, cell)
    theirs = shapes_by_layer(top_layout, other)
    for layer in sorted(set(mine) | set(theirs)):
        if layer not in mine or layer not in theirs or not (mine[layer] ^ theirs[layer]).is_empty():
            errors.append(f"cell {cell.name} differs on layer {layer[0]}/{layer[1]}")
            break
print(f"merge_gds: {shared} cells in both files compared")

options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
top_layout.read(block_gds, options)

# The block's cell now holds its layout, nothing is drawn twice, and one top cell remains
slot = top_layout.cell(block)
expected = sum(tops[0].shapes(index).size() for index in block_layout.layer_indexes())
merged = sum(slot.shapes(index).size() for index in top_layout.layer_indexes())
print(f"merge_gds: {block} has {merged} shapes and {slot.child_instances()} instances")
if merged != expected or slot.child_instances() != tops[0].child_instances():
    errors.append(f"{block} has {merged} shapes after the merge, its own layout {expected}")
names = [cell.name for cell in top_layout.top_cells()]
if len(names) != 1:
    errors.append(f"top cells after the merge: {names}")
empty_allowed = re.compile(allow_empty)
for cell in top_layout.each_cell():
    if cell.is_empty() and not empty_allowed.fullmatch(cell.name):
        errors.append(f"cell {cell.name} is empty")

for error in errors:
    print(f"merge_gds: error: {error}")
if errors:
    sys.exit(1)

options = pya.SaveLayoutOptions()
options.format = "GDS2"
top_layout.write(out_gds, options)
print(f"merge_gds: wrote {out_gds} with {len(list(top_layout.each_cell()))} cells")
