# Eldorado-BAC GDS stream

import os
import sys

import klayout.db as db

technology_file, def_file, output_file = sys.argv[1:4]
layouts = sys.argv[4:]
top = "eldorado_bac"

# Read the routed DEF with the LEFs that the technology file names
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options

# Leave out placement blockages and regions, which have no mask layer
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False
layout = db.Layout()
layout.read(def_file, options)
print(f"stream: read {def_file}")

# Empty the abstract cells, then read the cell and SRAM layouts over them
for cell in layout.each_cell():
    if cell.name != top and not cell.name.startswith("VIA_"):
        cell.clear()
for path in layouts:
    layout.read(path)
    print(f"stream: merged {path}")

# Keep only the design's own tree, and stop on any cell left without a layout
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(layout.cell(top))
empty = [cell.name for cell in output.each_cell() if cell.is_empty() and cell.name != top]
orphans = [cell.name for cell in output.each_cell() if cell.name != top and cell.parent_cells() == 0]
if empty or orphans:
    print(f"stream: cells without layout {empty[:10]}, orphan cells {orphans[:10]}")
    sys.exit(1)

output.write(output_file)
print(f"stream: wrote {output_file} with {output.cells()} cells")
