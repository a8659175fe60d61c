import re
import sys

import klayout.db as db

# Copies the top's GDS with one 10 um square of Metal1 fill at the notch's middle.
source, outline_file, properties, target = sys.argv[1:5]

with open(properties) as stream:
    text = stream.read()
match = re.search(r"<name>Metal1\.filler</name>\s*<source>(\d+)/(\d+)", text)
if not match:
    sys.exit(f"{properties} names no Metal1.filler layer")
with open(outline_file) as stream:
    outline = {line.split()[0]: [float(value) for value in line.split()[1:]] for line in stream if line.strip()}

layout = db.Layout()
layout.read(source)
layer = layout.layer(int(match.group(1)), int(match.group(2)))
middle = db.DBox(*outline["notch"]).center()
layout.top_cell().shapes(layer).insert(db.DBox(middle.x - 5, middle.y - 5, middle.x + 5, middle.y + 5))
layout.write(target)
print(f"{target}: Metal1 fill at ({middle.x:.3f}, {middle.y:.3f})")
