import os
import sys

import klayout.db as db

# ARGUMENTS
def_file, gds_file, tech_file = sys.argv[1:4]
lef_files = os.environ["LEF_FILES"].split()
cell_gds = os.environ["CELL_GDS"].split()

# DEF
# Cells come in as empty placeholders, to be filled from the kit's GDS below. LEF paths are absolute, since
# relative ones would be taken from the DEF's folder.
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech_file)), "sg13g2.map")
config.macro_resolution_mode = 2
config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
for path in cell_gds:
    layout.read(path)

# CHECKS
# Every cell that the DEF places must have a layout, and only the design stays on top. Some cells inside the
# banks' own GDS are empty by the kit's choice.
empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
if empty:
    sys.exit(f"cells without a layout: {' '.join(sorted(empty))}")
for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    cell.prune_cell()
if len(layout.top_cells()) != 1:
    sys.exit("more than one top cell")

# No time stamps, so that the same database always streams to the same file.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"{gds_file}: {top.name}, {len(list(top.called_cells()))} cells")
