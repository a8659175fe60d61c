import os
import sys

import klayout.db as db

# ARGUMENTS
def_file, gds_file, tech_file = sys.argv[1:4]
lef_files = os.environ["LEF_FILES"].split()
cell_gds = os.environ["CELL_GDS"].split()
block_gds = os.environ["BLOCK_GDS"].split()

# DEF
# Cells, memories and slices come in as empty placeholders, filled from their own GDS below. LEF paths are
# absolute, since relative ones would be taken from the DEF's folder.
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

# CELL AND BLOCK LAYOUTS
# A slice's GDS holds its own copies of the kit's cells, and the memories' files share some cell names. By default
# a cell read again gets its shapes added a second time, so each later copy takes the earlier one's place.
load = db.LoadLayoutOptions()
load.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_gds + block_gds:
    layout.read(path, load)

# CHECKS
# Every cell that the DEF places must have a layout, and only the design stays on top.
empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
if empty:
    sys.exit(f"cells without a layout: {' '.join(sorted(empty))}")
for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    cell.prune_cell()
if len(layout.top_cells()) != 1:
    sys.exit("more than one top cell")
slices = [inst for inst in top.each_inst() if inst.cell.name == "spc_slice"]
if len(slices) != 4 or slices[0].cell.is_empty():
    sys.exit(f"expected four slices with a layout, found {len(slices)}")

# No time stamps, so that the same database always streams to the same file.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"{gds_file}: {top.name}, {len(list(top.called_cells()))} cells, {len(slices)} slices")
