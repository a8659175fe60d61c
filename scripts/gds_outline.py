import sys

import klayout.db as db

# Copies a level's GDS with the die boundary drawn as the level's outline: the die less the notch.
source, outline_file, target = sys.argv[1:4]

outline = {}
with open(outline_file) as stream:
    for line in stream:
        key, *values = line.split()
        outline[key] = [float(value) for value in values]
if "die" not in outline or "notch" not in outline:
    sys.exit(f"{outline_file} gives no die and notch")

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
die = db.DBox(*outline["die"]).to_itype(layout.dbu)
notch = db.DBox(*outline["notch"]).to_itype(layout.dbu)
shape = db.Region(die) - db.Region(notch)

# BOUNDARY
# The layers whose top-cell shape is the die's rectangle are the boundary layers.
replaced = []
for layer in layout.layer_indexes():
    boxes = [item for item in top.shapes(layer).each() if item.is_box() and item.box == die]
    for item in boxes:
        top.shapes(layer).erase(item)
        top.shapes(layer).insert(shape)
        replaced.append(str(layout.get_info(layer)))
if not replaced:
    sys.exit(f"{source}: no boundary shape equals the die {die}")

layout.write(target)
print(f"{target}: boundary on {', '.join(replaced)} drawn as the die less the notch {notch}")
