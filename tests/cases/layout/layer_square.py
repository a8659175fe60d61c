import re
import sys

import klayout.db as db


# The first 1 um square on a 10 um grid from the lower left of the top cell with no shape of the given layers
# within 1 um, or None.
def free_square(layout, top, layers):
    extent = top.dbbox()
    y = extent.bottom + 10
    while y < extent.top - 10:
        x = extent.left + 10
        while x < extent.right - 10:
            candidate = db.DBox(x, y, x + 1, y + 1)
            search = candidate.enlarged(1, 1).to_itype(layout.dbu)
            if all(top.begin_shapes_rec_touching(layer, search).at_end() for layer in layers):
                return candidate
            x += 10
        y += 10
    return None


# A copy of a level's GDS with one 1 um square added to the top cell on the named layer (NAME.PURPOSE of the
# kit's layer table), at a free place on that layer.
if __name__ == "__main__":
    source, properties, layer_name, edited = sys.argv[1:5]

    with open(properties) as stream:
        table = re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)", stream.read())
    numbers = [(int(number), int(datatype)) for name, number, datatype in table if name == layer_name]
    if not numbers:
        sys.exit(f"{properties} does not list {layer_name}")

    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    layer = layout.layer(*numbers[0])
    square = free_square(layout, top, [layer])
    if square is None:
        sys.exit(f"{source}: no free place for the {layer_name} square in {top.name}")
    top.shapes(layer).insert(square)
    layout.write(edited)
    print(f"{edited}: {layer_name} {numbers[0][0]}/{numbers[0][1]} square added to {top.name} at "
          f"({square.left:.3f}, {square.bottom:.3f}) um")
