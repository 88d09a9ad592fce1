# GDS of a routed block from its DEF and the platform's cell layouts (klayout -zz -r)
# Variables by -rd: def_file, gds_file, design, lef_files and cell_gds (space-separated),
# allow_empty (a regex for macros that have no layout and stay empty as black boxes).
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

tech = pya.Technology()
tech.load(f"{platform}/KLayout/asap7.lyt")
options = tech.load_layout_options
# The LEF list is given whole and absolute, since the technology file's paths count from
# the DEF's folder, and a missing LEF drops the vias with only a warning.
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    print(f"stream_gds: no cell {design} in {def_file}")
    sys.exit(1)

# Cells from the DEF are abstracts: emptied, then filled from the cell layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds.split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

errors = 0
empty_allowed = re.compile(allow_empty)
for cell in result.each_cell():
    if cell.is_empty():
        if empty_allowed.fullmatch(cell.name):
            print(f"stream_gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"stream_gds: error: {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream_gds: error: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

# The Makefile writes to a .tmp name first, so the format is given
options = pya.SaveLayoutOptions()
options.format = "GDS2"
result.write(gds_file, options)
print(f"stream_gds: wrote {gds_file} with {result.cells()} cells")
