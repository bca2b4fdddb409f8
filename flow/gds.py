import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# Every cell of the DEF stays a placeholder, which the cell layouts then fill
# by name. A block's own GDS also holds the standard cells, so a later file
# replaces a cell instead of adding to it.
options.lefdef_config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

for file in layouts.split():
    cells = pya.LoadLayoutOptions()
    cells.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(file, cells)

# Cells without a layout are written as empty cells where allow_empty names
# them (the register file macros, which have none), and stop the merge
# everywhere else.
missing = []
for cell in layout.each_cell():
    if cell.is_ghost_cell():
        if re.fullmatch(allow_empty, cell.name):
            cell.ghost_cell = False
        else:
            missing.append(cell.name)
if missing:
    sys.exit("no layout for " + " ".join(sorted(missing)))

# cells of the libraries that the design does not use
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

layout.write(output)
