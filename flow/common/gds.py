import sys

import klayout.db as db

# KLayout sets in_def, out_gds, tech, lefs and cells from its -rd options.
technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config

# The technology file names its LEF relative to where it was read, so the
# LEFs are given here by their full paths.
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False

# Regions and placement blockages are the layout's own guides, not mask shapes.
lefdef.produce_regions = False
lefdef.produce_placement_blockages = False

cell_layouts = []
for path in cells.split():
    layout = db.Layout()
    layout.read(path)
    cell_layouts.append(layout)
lefdef.macro_layouts = cell_layouts
lefdef.macro_resolution_mode = 0

layout = db.Layout()
layout.read(in_def, options)

# CELL CHECK
# Every cell that the DEF places must come with shapes from the kit's GDS.
top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"GDS: {len(top)} top cells")
top = top[0]
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_instances() == 0:
        empty.append(cell.name)
if empty:
    sys.exit(f"GDS: {len(empty)} cells without layout, such as {sorted(empty)[:5]}")

# No timestamps, so that a rebuild of the same layout gives the same bytes,
# which the top's check of its levels compares.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_gds, options)
print(f"GDS {top.name}: {len(list(top.called_cells()))} cells, {top.child_instances()} instances, written to {out_gds}")
