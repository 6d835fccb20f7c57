import os
import sys

import pya

tech = pya.Technology()
tech.load(technology)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells come in as empty placeholders and take their layout from the files below.
# A cell that a later file holds again keeps the first layout, so no shape is doubled.
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for gds in gds_files.split():
    layout.read(gds, merge_options)

allowed_empty = allow_empty.split()
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.is_proxy():
        continue
    if cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0):
        if cell.name not in allowed_empty:
            missing.append(cell.name)
if missing:
    print("cells without a layout: " + " ".join(sorted(missing)[:20]))
    sys.exit(1)

# cells that the merge brought in and the design does not use
for cell_index in list(layout.each_top_cell()):
    if cell_index != top.cell_index():
        layout.delete_cell_rec(cell_index)

top.name = top_name
# no dates in the file, so that the same DEF and cells give the same GDS, byte for byte
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out_file, save_options)
print("wrote %s with %d cells" % (out_file, layout.cells()))
