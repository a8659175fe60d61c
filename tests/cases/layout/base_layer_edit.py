import re
import sys

import klayout.db as db
from layer_square import free_square

# Two copies of a level's GDS. The unchanged one has its instance arrays written as single instances, and time
# stamps, so that only its bytes differ. The edited one has a 1 um Activ square added to the top cell at the
# first place, on a 10 um grid from the lower left, with no device or Metal1 shape within 1 um.
source, properties, unchanged, edited = sys.argv[1:5]
NEIGHBOURS = ["NWell", "Activ", "GatPoly", "pSD", "nSD", "Cont", "Metal1"]

with open(properties) as stream:
    table = re.findall(r"<name>([^<.]+)\.([^<]+)</name>\s*<source>(\d+)/(\d+)", stream.read())
activ_source = [(int(number), int(datatype)) for name, purpose, number, datatype in table
                 if (name, purpose) == ("Activ", "drawing")]
neighbour_numbers = {int(number) for name, _, number, _ in table if name in NEIGHBOURS}
if not activ_source or len(neighbour_numbers) != len(NEIGHBOURS):
    sys.exit(f"{properties} does not list Activ.drawing and every one of {' '.join(NEIGHBOURS)}")

# UNCHANGED COPY
layout = db.Layout()
layout.read(source)
arrays = [instance for cell in layout.each_cell() for instance in cell.each_inst() if instance.is_regular_array()]
for instance in arrays:
    instance.explode()
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = True
layout.write(unchanged, options)
print(f"{unchanged}: {len(arrays)} instance arrays written as single instances, with time stamps")

# EDITED COPY
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
activ = layout.layer(*activ_source[0])
neighbours = [layer for layer in layout.layer_indexes() if layout.get_info(layer).layer in neighbour_numbers]
square = free_square(layout, top, neighbours)
if square is None:
    sys.exit(f"{source}: no free place for the Activ square in {top.name}")
top.shapes(activ).insert(square)
layout.write(edited)
print(f"{edited}: Activ.drawing {activ_source[0][0]}/{activ_source[0][1]} square added to {top.name} at "
      f"({square.left:.3f}, {square.bottom:.3f}) to ({square.right:.3f}, {square.top:.3f}) um")
