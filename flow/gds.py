import re
import sys

import pya

# inputs from the command line: klayout -zz -r flow/gds.py -rd def=... -rd out=... and so on
top_name = design
lef_files = lefs.split()
cell_gds_files = cells.split()
allow_empty = re.compile(empty)

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.cell(top_name)

# the LEF views of the cells give way to their drawn layouts; vias keep the geometry that the DEF gave them
for index in layout.each_top_cell():
    if index != top.cell_index():
        layout.cell(index).clear()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds_files:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)

# every cell has a drawn layout, but the macros that are black boxes
empty_cells = []
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index() or cell.name.startswith("VIA"):
        continue
    if cell.is_empty() and cell.child_cells() == 0:
        if allow_empty.fullmatch(cell.name):
            print(f"black box: {cell.name}")
        else:
            empty_cells.append(cell.name)
if empty_cells:
    print(f"GDS FAIL: {len(empty_cells)} cells without layout: {' '.join(sorted(empty_cells)[:20])}")
    sys.exit(1)

merged.write(out)
print(f"wrote {out}: {merged.cells()} cells")
