import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--exact", action="store_true",
                    help="every pin, supply pins included, must keep its shapes, so a pin that moved fails")
parser.add_argument("old", help="LEF of the earlier release")
parser.add_argument("new", help="LEF of this release")
args = parser.parse_args()


# A block without an OVERLAP outline is the rectangle of its SIZE at its ORIGIN.
def read_outline(path, text):
    overlap = re.search(r"LAYER\s+OVERLAP\s*;(.*?)(?=LAYER|END)", text, re.S)
    if overlap:
        rects = re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", overlap.group(1))
        if rects:
            return [tuple(float(value) for value in box) for box in rects]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"FAIL input {path}: no outline on the OVERLAP layer and no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", text, re.M)
    x0, y0 = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)
    return [(x0, y0, x0 + float(size.group(1)), y0 + float(size.group(2)))]


# Each pin's direction, whether it is a supply, and its ports, each a list of (layer, rectangle).
def read_lef(path):
    text = open(path).read()
    outline = read_outline(path, text)
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        supply = bool(re.search(r"USE\s+(POWER|GROUND)", body))
        if supply and not args.exact:
            continue
        direction = re.search(r"DIRECTION\s+(\S+)", body)
        ports = []
        layer = None
        for line in body.splitlines():
            if re.match(r"\s*PORT\b", line):
                ports.append([])
                layer = None
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if found and ports:
                ports[-1].append((layer, tuple(float(value) for value in found.groups())))
        shapes = [shape for port in ports for shape in port]
        if not shapes:
            sys.exit(f"FAIL input {path}: pin {name} has no shape")
        pins[name] = {"direction": direction.group(1) if direction else "INOUT", "supply": supply, "ports": ports,
                      "shapes": shapes}
    if not any(not pin["supply"] for pin in pins.values()):
        sys.exit(f"FAIL input {path}: no signal pins")
    return outline, pins


# The outline's edges: each side of its rectangles, less the stretches that lie inside another rectangle.
def edges(outline):
    found = []
    for index, (x0, y0, x1, y1) in enumerate(outline):
        others = outline[:index] + outline[index + 1:]
        for kind, fixed, start, end in (("y", y0, x0, x1), ("y", y1, x0, x1), ("x", x0, y0, y1), ("x", x1, y0, y1)):
            cuts = [start, end]
            for ox0, oy0, ox1, oy1 in others:
                span = (ox0, ox1) if kind == "y" else (oy0, oy1)
                across = (oy0, oy1) if kind == "y" else (ox0, ox1)
                if across[0] <= fixed <= across[1]:
                    cuts += [value for value in span if start < value < end]
            cuts.sort()
            for low, high in zip(cuts, cuts[1:]):
                middle = (low + high) / 2
                inside = any(
                    (ox0 < middle < ox1 and oy0 <= fixed <= oy1) if kind == "y" else (oy0 < middle < oy1 and ox0 <= fixed <= ox1)
                    for ox0, oy0, ox1, oy1 in others)
                if not inside:
                    found.append((kind, fixed, low, high))
    return found


# The edge nearest a pin's first shape, named by its fixed coordinate, and the pin's place along it.
def edge(shape, outline):
    layer, (x0, y0, x1, y1) = shape
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    best = None
    for kind, fixed, start, end in edges(outline):
        along, across = (x, y) if kind == "y" else (y, x)
        distance = abs(across - fixed) + max(0.0, start - along, along - end)
        if best is None or distance < best[0]:
            best = (distance, f"{kind}={fixed:.3f}", along)
    return best[1], best[2]


old_outline, old_pins = read_lef(args.old)
new_outline, new_pins = read_lef(args.new)
print(f"outline {old_outline} -> {new_outline}")

failures = 0
for name in sorted(set(old_pins) ^ set(new_pins)):
    print(f"FAIL pin/{name} only in {'the earlier' if name in old_pins else 'this'} release")
    failures += 1

common = sorted(set(old_pins) & set(new_pins))
moved = 0
sides = {}
for name in common:
    old, new = old_pins[name], new_pins[name]
    if old["direction"] != new["direction"]:
        print(f"FAIL pin/{name} {old['direction']} -> {new['direction']}")
        failures += 1
    layers = ({layer for layer, box in old["shapes"]}, {layer for layer, box in new["shapes"]})

    # Supply pins are straps across the block, on no one edge.
    if old["supply"] or new["supply"]:
        if old["supply"] != new["supply"] or old["ports"] != new["ports"]:
            moved += 1
            print(f"FAIL changed {name} {len(old['shapes'])} shapes on {sorted(layers[0])} -> "
                  f"{len(new['shapes'])} on {sorted(layers[1])}")
            failures += 1
        continue

    old_edge, old_at = edge(old["shapes"][0], old_outline)
    new_edge, new_at = edge(new["shapes"][0], new_outline)
    if old_edge != new_edge or layers[0] != layers[1]:
        print(f"FAIL pin/{name} {old_edge} on {sorted(layers[0])} -> {new_edge} on {sorted(layers[1])}")
        failures += 1
        continue
    if old["ports"] != new["ports"]:
        moved += 1
        change = f"{'moved' if old_at != new_at else 'changed'} {name} {new_edge} {old_at:.3f} -> {new_at:.3f} um"
        if args.exact:
            print(f"FAIL {change}")
            failures += 1
        else:
            print(change)
    sides.setdefault(new_edge, []).append((old_at, new_at, name))

# Pins keep their order along each edge.
for side, places in sorted(sides.items()):
    by_old = [name for old_at, new_at, name in sorted(places)]
    by_new = [name for old_at, new_at, name in sorted(places, key=lambda place: place[1])]
    if by_old != by_new:
        first = next(index for index, pair in enumerate(zip(by_old, by_new)) if pair[0] != pair[1])
        print(f"FAIL order/{side} changes at {by_old[first]} and {by_new[first]}")
        failures += 1
    else:
        print(f"PASS order/{side} {len(places)} pins in the same order")

print(f"{len(common)} pins in both, {moved} moved, {failures} failed")
print(f"{'FAIL' if failures else 'PASS'} pin comparison")
sys.exit(1 if failures else 0)
