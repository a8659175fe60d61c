import re
import sys

import klayout.db as db

# The notch must be free in the top's GDS, on every layer and at every depth, fill and labels included, and in
# its LEF, where no obstruction, outline or pin may enter it. Shapes may end on the notch's edges.
outline_file, gds_file, lef_file = sys.argv[1:4]
failures = 0


def result(name, passed, detail, offenders=()):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name} {detail}")
    for line in list(offenders)[:20]:
        print(f"    {line}")
    failures += not passed


outline = {}
with open(outline_file) as stream:
    for line in stream:
        key, *values = line.split()
        outline[key] = [float(value) for value in values]
if "notch" not in outline:
    result("notch/outline", False, f"{outline_file} gives no notch")
    sys.exit(1)
notch = db.DBox(*outline["notch"])
print(f"notch ({notch.left:.3f}, {notch.bottom:.3f}) to ({notch.right:.3f}, {notch.top:.3f}) um")

# GDS
layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
inside = db.Region(notch.to_itype(layout.dbu))
search = notch.to_itype(layout.dbu).enlarged(-1, -1)
found = []
examined = 0
for layer in layout.layer_indexes():
    shapes = top.begin_shapes_rec_overlapping(layer, search)
    while not shapes.at_end():
        examined += 1
        shape = shapes.shape()
        polygon = shape.polygon
        if shape.is_text():
            point = shapes.trans() * shape.text.trans.disp
            if search.contains(point):
                box = db.Box(point, point).to_dtype(layout.dbu)
                found.append(f"{layout.get_info(layer)} text '{shape.text.string}' in {shapes.cell().name}: "
                             f"({box.left:.3f}, {box.bottom:.3f})")
        elif polygon is not None:
            overlap = db.Region(polygon.transformed(shapes.trans())) & inside
            if not overlap.is_empty():
                box = overlap.bbox().to_dtype(layout.dbu)
                found.append(f"{layout.get_info(layer)} in {shapes.cell().name}: ({box.left:.3f}, {box.bottom:.3f}) "
                             f"to ({box.right:.3f}, {box.top:.3f})")
        shapes.next()
result("notch/gds", not found, f"{len(found)} shapes of {top.name} inside the notch, "
       f"{examined} near it examined", found)

# LEF
# Each RECT and POLYGON of the macro is read with its section (a pin or OBS) and layer.
section = layer = ""
offenders = []
rectangles = 0
with open(lef_file) as stream:
    for number, line in enumerate(stream, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            section = f"pin {words[1]}"
        elif words[0] == "OBS":
            section = "OBS"
        elif words[0] == "LAYER" and section:
            layer = words[1]
        elif words[0] == "END" and len(words) == 1 and section == "OBS":
            section = ""
        elif words[0] in ("RECT", "POLYGON") and section:
            if "ITERATE" in words:
                result("notch/lef", False, f"line {number} of {lef_file} cannot be read: {line.strip()}")
                sys.exit(1)
            values = [float(value) for value in re.findall(r"-?[0-9.]+", re.sub(r"MASK\s+\d+", "", line))]
            if words[0] == "RECT":
                shape = db.DPolygon(db.DBox(*values[:4]))
            else:
                shape = db.DPolygon([db.DPoint(x, y) for x, y in zip(values[0::2], values[1::2])])
            rectangles += 1
            overlap = db.Region(shape.to_itype(0.001)) & db.Region(notch.to_itype(0.001))
            if not overlap.is_empty():
                offenders.append(f"line {number}, {section} on {layer}: {line.strip()}")
        elif words[0] == "END" and len(words) > 1 and section.startswith("pin") and words[1] == section[4:]:
            section = ""
if not rectangles:
    result("notch/lef", False, f"no shapes read from {lef_file}")
else:
    result("notch/lef", not offenders, f"{len(offenders)} of {rectangles} pin and obstruction shapes enter the notch",
           offenders)

sys.exit(1 if failures else 0)
