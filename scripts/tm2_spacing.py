import os
import sys

import klayout.db as db

layout_file = sys.argv[1]
lefs = sys.argv[2:]
space = float(os.environ["TM2_SPACE"])
wide = float(os.environ["TM2_WIDE"])
run = float(os.environ["TM2_RUN"])
layers = [tuple(int(part) for part in entry.split("/")) for entry in os.environ["TM2_LAYERS"].split()]


def fail(text):
    print(f"FAIL tm2/input {text}")
    sys.exit(1)


# LAYOUT
# A DEF is read with the platform's layer map, so that its straps land on the GDS layers.
if not os.path.isfile(layout_file):
    fail(f"missing: '{layout_file}'")
layout = db.Layout()
options = db.LoadLayoutOptions()
if layout_file.endswith(".def"):
    config = options.lefdef_config
    config.map_file = os.environ["LAYER_MAP"]
    config.lef_files = lefs
    config.read_lef_with_def = False
    options.lefdef_config = config
layout.read(layout_file, options)
top = layout.top_cell()
if top is None:
    fail(f"{layout_file} has no single top cell")

metal = db.Region()
for number, datatype in layers:
    index = layout.find_layer(number, datatype)
    if index is not None:
        metal.insert(db.RecursiveShapeIterator(layout, top, index))
metal.merge()
if metal.is_empty():
    fail(f"no TopMetal2 shapes on {' '.join(f'{n}/{d}' for n, d in layers)} in {layout_file}")

# WIDE LINES
# Opening by half the width keeps the parts of each line that are wider than it, straps and rings alike.
half = round(wide / 2 / layout.dbu)
lines = metal.sized(-half).sized(half)

# SPACING
# The boundary of every wide part against all TopMetal2 edges that face it closer than the space, over more
# than the run length. Each place is found from both sides and counted once.
wide_edges = (lines.edges() & metal.edges())
pairs = wide_edges.separation_check(metal.edges(), round(space / layout.dbu), False, db.Metrics.Projection,
                                    None, round(run / layout.dbu) + 1)
places = sorted({(box.left, box.bottom, box.right, box.top, pair.distance())
                 for pair in pairs.each() for box in [pair.bbox()]})

name = f"tm2/{top.name}"
print(f"{'FAIL' if places else 'PASS'} {name} {len(places)} places under {space} um beside TopMetal2"
      f" wider than {wide} um over a run of more than {run} um ({metal.count()} shapes, {lines.count()} wide parts)")
for left, bottom, right, top_edge, distance in places[:10]:
    print(f"    at ({left * layout.dbu:.2f}, {bottom * layout.dbu:.2f}) to"
          f" ({right * layout.dbu:.2f}, {top_edge * layout.dbu:.2f}), {distance * layout.dbu:.2f} um apart")
sys.exit(1 if places else 0)
