import argparse
import hashlib
import os
import re
import sys
import xml.etree.ElementTree as tree

import klayout.db as db
import numpy

METALS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
          "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--table", required=True, help="the kit's KLayout layer properties (.lyp)")
parser.add_argument("--cell", help="root cell, the single top cell by default")
parser.add_argument("--out", help="file for the digest lines")
parser.add_argument("--compare", help="recorded digest file to hold the GDS to")
parser.add_argument("--all-layers", action="store_true", help="digest every layer, metals and markers too")
parser.add_argument("--may-change", nargs="*", default=[],
                    help="with --all-layers: kit layer names whose digests may differ from the record")
arguments = parser.parse_args()
if arguments.out and arguments.compare and os.path.abspath(arguments.out) == os.path.abspath(arguments.compare):
    parser.error("--out and --compare name the same file")


def fail(text):
    print(f"FAIL base/input {text}")
    sys.exit(1)


# KIT LAYER TABLE
# Base layers are the layers that the kit's layer table lists ahead of Metal1. The table runs up the process stack
# from Substrate through the front-end layers and Cont to Metal1, the vias and metals, then Passiv, and lists
# markers and optional modules after that. Every datatype of a base layer's GDS number is held, also where the
# table lists it further down (PWell.drawing) or not at all.
if not os.path.isfile(arguments.table):
    fail(f"no layer table at {arguments.table}")
try:
    entries = []
    for properties in tree.parse(arguments.table).getroot().iter("properties"):
        name = (properties.findtext("name") or "").strip()
        source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
        if name and source:
            entries.append((name, int(source.group(1)), int(source.group(2))))
except (tree.ParseError, OSError) as error:
    fail(f"layer table {arguments.table} can't be read: {error}")
if not entries:
    fail(f"layer table {arguments.table} lists no layers")

# Stack order
layer_names = [name.split(".")[0] for name, _, _ in entries]
if "Metal1" not in layer_names:
    fail(f"layer table {arguments.table} lists no Metal1")
base_names = set(layer_names[:layer_names.index("Metal1")])
if METALS & base_names or not {"Activ", "GatPoly", "Cont"} <= base_names:
    fail(f"layer table {arguments.table} is not in stack order: ahead of Metal1 are {' '.join(sorted(base_names))}")

# GDS numbers of the base layers
numbers = {}
for (name, number, _), layer_name in zip(entries, layer_names):
    numbers.setdefault(number, set()).add(layer_name)
base_numbers = {}
for number, owners in numbers.items():
    if owners & base_names:
        if len(owners) > 1:
            fail(f"layer table {arguments.table} gives GDS layer {number} to {' and '.join(sorted(owners))}")
        base_numbers[number] = next(iter(owners))
metal_numbers = {number for number, owners in numbers.items() if owners & METALS}
kit_names = {(number, datatype): name for name, number, datatype in entries}


def kit_name(number, datatype):
    return kit_names.get((number, datatype), base_numbers.get(number, "unknown"))


# LAYOUT
if not os.path.isfile(arguments.gds):
    fail(f"no GDS at {arguments.gds}")
layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    fail(f"{arguments.gds} can't be read: {error}")
if arguments.cell:
    root = layout.cell(arguments.cell)
    if root is None:
        fail(f"{arguments.gds} has no cell {arguments.cell}")
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{arguments.gds} has {len(tops)} top cells: name the root with --cell")
    root = tops[0]
cells = [root.cell_index()] + list(root.called_cells())

# Cells outside the root
# A region's flat count is taken over the whole layout rather than from the root down, so the cells outside the
# root's tree are removed first.
outside = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in set(cells)]
if outside:
    layout.delete_cells(outside)

# Layers present
# The base layers alone, or with --all-layers every layer that holds a shape, for the list of masks that a change
# makes again.
held_layers = []
other_layers = []
for layer in layout.layer_indexes():
    info = layout.get_info(layer)
    if not any(not layout.cell(index).shapes(layer).is_empty() for index in cells):
        continue
    if info.layer in base_numbers or arguments.all_layers:
        held_layers.append((info.layer, info.datatype, layer))
    elif info.layer not in metal_numbers:
        other_layers.append(f"{kit_name(info.layer, info.datatype)} {info.layer}/{info.datatype}")
held_layers.sort()
if not any(number in base_numbers for number, _, _ in held_layers):
    fail(f"{root.name} in {arguments.gds} has no shapes on a base layer")
unknown = set(arguments.may_change) - set(layer_names)
if unknown:
    fail(f"--may-change names layers that the layer table lacks: {' '.join(sorted(unknown))}")
if arguments.may_change and not arguments.all_layers:
    fail("--may-change needs --all-layers")


# CELL DIGESTS
# Own shapes as polygons, every contour from its lowest point and clockwise
def contour(points):
    points = [(point.x, point.y) for point in points]
    start = points.index(min(points))
    points = points[start:] + points[:start]
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    if area > 0:
        points = points[:1] + points[:0:-1]
    return " ".join(f"{x},{y}" for x, y in points)


def shape_text(shape):
    if shape.is_text():
        return f"text {shape.text.string!r} {shape.text.trans}"
    polygon = shape.polygon
    if polygon is None:
        return None
    holes = sorted(contour(polygon.each_point_hole(hole)) for hole in range(polygon.holes()))
    return " | ".join([contour(polygon.each_point_hull())] + holes)


carriers = {}
for number, datatype, layer in held_layers:
    for index in cells:
        shapes = [shape_text(shape) for shape in layout.cell(index).shapes(layer).each()]
        shapes = sorted(text for text in shapes if text is not None)
        if shapes:
            digest = hashlib.sha256("\n".join(shapes).encode()).hexdigest()
            polygons = sum(not text.startswith("text ") for text in shapes)
            carriers.setdefault(layer, {})[index] = (digest, len(shapes), polygons)

# PLACEMENTS
# Every placement of a cell with base shapes, in the root's coordinates, is an orientation code (R0 to M135 as 0 to
# 7) and a displacement, array members one by one. They are composed top-down with numpy because the top holds
# millions of them, too many for a Python loop.
orientations = [db.Trans(code % 4, code >= 4, 0, 0) for code in range(8)]
compose = numpy.array([[(first * second).rot for second in orientations] for first in orientations])
axes = numpy.array([[(trans * db.Point(1, 0)).x, (trans * db.Point(0, 1)).x,
                     (trans * db.Point(1, 0)).y, (trans * db.Point(0, 1)).y] for trans in orientations])

targets = {index for layer_cells in carriers.values() for index in layer_cells}
needed = {index for index in cells if targets & ({index} | set(layout.cell(index).called_cells()))}
pieces = {index: [] for index in needed}
pieces[root.cell_index()].append((numpy.zeros(1, numpy.int64),) * 3)
for index in layout.each_cell_top_down():
    if index not in needed:
        continue
    parent = [numpy.concatenate(column) for column in zip(*pieces[index])]
    pieces[index] = parent
    local = {}
    for instance in layout.cell(index).each_inst():
        child = instance.cell_index
        if child not in needed:
            continue
        if instance.is_complex():
            fail(f"{layout.cell(index).name} places {instance.cell.name} at {instance.cplx_trans}: "
                 "a magnified or skewed placement can't be digested")
        trans = instance.trans
        u = numpy.array([trans.disp.x], numpy.int64)
        v = numpy.array([trans.disp.y], numpy.int64)
        if instance.is_regular_array():
            steps_a = numpy.arange(instance.na, dtype=numpy.int64)
            steps_b = numpy.arange(instance.nb, dtype=numpy.int64)
            u = (u + steps_a[:, None] * instance.a.x + steps_b[None, :] * instance.b.x).ravel()
            v = (v + steps_a[:, None] * instance.a.y + steps_b[None, :] * instance.b.y).ravel()
        columns = local.setdefault(child, ([], [], []))
        columns[0].append(numpy.full(len(u), trans.rot, numpy.int64))
        columns[1].append(u)
        columns[2].append(v)
    codes, xs, ys = parent
    for child, columns in local.items():
        code, u, v = (numpy.concatenate(column) for column in columns)
        axis = axes[codes]
        pieces[child].append((compose[codes[:, None], code[None, :]].ravel(),
                              (axis[:, 0:1] * u + axis[:, 1:2] * v + xs[:, None]).ravel(),
                              (axis[:, 2:3] * u + axis[:, 3:4] * v + ys[:, None]).ravel()))

# Sorted rows of code, x and y
rows = {}
for index in targets:
    codes, xs, ys = pieces[index]
    order = numpy.lexsort((ys, xs, codes))
    rows[index] = numpy.column_stack((codes[order], xs[order], ys[order])).astype("<i8")

# LAYER DIGESTS
# A layer's digest runs over its cell digests in order, each with the sorted placements of every cell of that
# content. Any change of a flat shape changes it, and so would the same shapes held in differently divided cells.
lines = []
for number, datatype, layer in held_layers:
    groups = {}
    count = 0
    polygons = 0
    for index, (digest, shapes, cell_polygons) in carriers[layer].items():
        groups.setdefault(digest, []).append(rows[index])
        count += shapes * len(rows[index])
        polygons += cell_polygons * len(rows[index])
    # Flat count against the placements
    flat = db.Region(root.begin_shapes_rec(layer)).count()
    if flat != polygons:
        fail(f"{number}/{datatype}: {polygons} polygons from placements, {flat} flat")
    digest = hashlib.sha256()
    for cell_digest in sorted(groups):
        block = numpy.concatenate(groups[cell_digest])
        if len(groups[cell_digest]) > 1:
            block = block[numpy.lexsort((block[:, 2], block[:, 1], block[:, 0]))]
        digest.update(f"{cell_digest} {len(block)}\n".encode())
        digest.update(numpy.ascontiguousarray(block).tobytes())
    lines.append(f"{kit_name(number, datatype):<20} {f'{number}/{datatype}':>7} {count:>10} {digest.hexdigest()}")
total = hashlib.sha256("".join(line + "\n" for line in lines).encode()).hexdigest()
total_count = sum(int(line.split()[2]) for line in lines)
lines.append(f"{'total':<20} {'-':>7} {total_count:>10} {total}")

# REPORT
kind = "layers" if arguments.all_layers else "base layers"
header = [f"# {root.name}: {len(held_layers)} {kind}, {len(targets)} cells with {'shapes' if arguments.all_layers else 'base shapes'}, "
          f"{sum(len(block) for block in rows.values())} placements"]
if other_layers:
    header.append(f"# not held, neither base nor metal: {', '.join(sorted(other_layers))}")
report = "\n".join(header + lines) + "\n"
print(report, end="")
if arguments.out:
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as stream:
        stream.write(report)

# COMPARISON
if not arguments.compare:
    sys.exit(0)
if not os.path.isfile(arguments.compare):
    fail(f"no recorded digests at {arguments.compare}")
recorded = {}
with open(arguments.compare) as stream:
    for line in stream:
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "total":
            continue
        if len(fields) != 4 or not re.fullmatch(r"\d+/\d+", fields[1]) or not re.fullmatch(r"[0-9a-f]{64}", fields[3]):
            fail(f"{arguments.compare} can't be read: '{line.strip()}'")
        recorded[fields[1]] = (fields[0], int(fields[2]), fields[3])
if not recorded:
    fail(f"{arguments.compare} records no layer")

current = {line.split()[1]: (line.split()[0], int(line.split()[2]), line.split()[3]) for line in lines[:-1]}
differences = []
changed = []
for key in sorted(set(recorded) | set(current), key=lambda text: tuple(int(part) for part in text.split("/"))):
    if key not in current:
        line = f"{recorded[key][0]} {key}: recorded with {recorded[key][1]} shapes, not in the GDS"
    elif key not in recorded:
        line = f"{current[key][0]} {key}: {current[key][1]} shapes in the GDS, not recorded"
    elif current[key][1:] != recorded[key][1:]:
        line = (f"{current[key][0]} {key}: {current[key][1]} shapes, recorded {recorded[key][1]}, "
                f"digest {current[key][2][:12]}, recorded {recorded[key][2][:12]}")
    else:
        continue
    name = (current.get(key) or recorded[key])[0]
    if name.split(".")[0] in arguments.may_change:
        changed.append(line)
    else:
        differences.append(line)
layers = len(set(recorded) | set(current))
check = "masks" if arguments.all_layers else "base"
if arguments.all_layers:
    print(f"{len(changed)} of {layers} layers changed, each among those that may change:")
    for line in changed:
        print(f"    {line}")
if differences:
    print(f"FAIL {check}/{root.name} {len(differences)} of {layers} {kind} differ from {arguments.compare}")
    for line in differences:
        print(f"    {line}")
    sys.exit(1)
if arguments.all_layers:
    print(f"PASS {check}/{root.name} {layers - len(changed)} of {layers} layers as recorded in {arguments.compare}, "
          f"the others among {' '.join(arguments.may_change)}")
else:
    print(f"PASS {check}/{root.name} {layers} base layers as recorded in {arguments.compare}")
