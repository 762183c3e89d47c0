# GDS from the final DEF
# Usage: klayout -b -zz -rd design=NAME -rd in_def=FILE -rd lefs="FILES" -rd gds="FILES" -rd out=FILE -r flow/stream_gds.py
import os
import sys

import pya

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
tech_file = os.path.join(platform_dir, "sky130hd.lyt")

# Read the DEF with the kit's layer map and LEF views
# LEF paths are given in full, since the technology file counts them from the DEF's folder.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]

layout = pya.Layout()
layout.read(in_def, options)
top_index = layout.cell(design).cell_index()
print(f"read {in_def}: {layout.cells()} cells")

# Replace the LEF abstracts with the cells' own GDS, keeping the DEF's vias
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    print(f"merge {path}")
    layout.read(path)

# Copy the top and what it uses into a clean layout
result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

# Stop on a cell left empty or an orphan
errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        print(f"ERROR cell {cell.name} has no GDS")
        errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

result.write(out)
print(f"wrote {out}: {result.cells()} cells")
