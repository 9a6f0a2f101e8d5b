import os
import re
import tempfile

import pya

# Inputs come as KLayout -rd variables: def_file, lef_files, cell_gds,
# block_gds, allow_empty, layer_tech and out_file.
lef_list = lef_files.split()
cell_gds_list = cell_gds.split()
block_gds_list = block_gds.split()
empty_pattern = re.compile(allow_empty)

# DESIGN FROM THE DEF
# The LEF files are given by absolute path, because the technology file's
# own LEF paths count from the DEF's folder and vias would be lost.
technology = pya.Technology()
technology.load(layer_tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_list]
options.lefdef_config.read_lef_with_def = False
# Regions and placement blockages guide the placer and are no mask shapes.
options.lefdef_config.produce_regions = False
options.lefdef_config.produce_placement_blockages = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cells()[0]

# The reader draws every cell from its LEF. Those drawings are cleared, and
# the cells are filled from the GDS files below; via cells keep their shapes.
via_cells = set()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.upper().startswith("VIA"):
        via_cells.add(cell.name)
        continue
    cell.clear()

# STANDARD CELLS
# A cell that is already there is overwritten, never added to, so that no
# shape is drawn twice.
overwrite = pya.LoadLayoutOptions()
overwrite.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
library_names = set()
for path in cell_gds_list:
    library = pya.Layout()
    library.read(path)
    library_names.update(cell.name for cell in library.each_cell())
    layout.read(path, overwrite)

# HARDENED BLOCKS
# A block's own cells (its vias above all) could share a name with a cell of
# the top and differ from it, so they take the block's name in front.
for path in block_gds_list:
    block = pya.Layout()
    block.read(path)
    block_top = block.top_cells()[0]
    for cell in block.each_cell():
        if cell.cell_index() != block_top.cell_index() and cell.name not in library_names:
            cell.name = block_top.name + "_" + cell.name
    with tempfile.TemporaryDirectory() as folder:
        renamed = os.path.join(folder, block_top.name + ".gds")
        block.write(renamed)
        layout.read(renamed, overwrite)

# CHECKS
# Cells that the GDS files brought but the design does not use are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.name not in via_cells and not empty_pattern.match(cell.name):
        missing.append(cell.name)
if missing:
    raise RuntimeError("cells without a layout: " + " ".join(sorted(missing)))

# No timestamps, so that a rebuild of the same layout gives the same bytes,
# which the top's check of its levels compares.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_file, options)
print("GDS %s: %d cells, written to %s" % (top.name, len(top.called_cells()) + 1, out_file))
