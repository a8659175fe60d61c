import argparse
import sys

parser = argparse.ArgumentParser(description="Upright global-route guides through channels at given heights.")
parser.add_argument("guides", help="the global route's guide file")
parser.add_argument("--channel", nargs=3, action="append", metavar=("NAME", "X0", "X1"), required=True)
parser.add_argument("--at", type=float, action="append", required=True, help="height of a cut, in um")
parser.add_argument("--layers", default="Metal2,Metal4")
parser.add_argument("--pitch", type=float, default=0.48)
parser.add_argument("--units", type=float, default=1000.0)
args = parser.parse_args()
layers = args.layers.split(",")

# Guides that span more than one gcell upright, on the upright layers
spans = []
with open(args.guides) as guides:
    for line in guides:
        fields = line.split()
        if len(fields) != 5 or fields[4] not in layers:
            continue
        x0, y0, x1, y1 = (int(value) / args.units for value in fields[:4])
        if y1 - y0 > x1 - x0:
            spans.append((x0, y0, x1, y1))
if not spans:
    sys.exit(f"no upright guides on {args.layers} in {args.guides}")

for height in args.at:
    cells = []
    for name, start, end in args.channel:
        start, end = float(start), float(end)
        count = sum(1 for x0, y0, x1, y1 in spans if y0 < height < y1 and start <= x0 < end)
        tracks = int((end - start) / args.pitch) * len(layers)
        cells.append(f"{name} {count} of {tracks} tracks ({100.0 * count / tracks:.0f}%)")
    print(f"at {height:.1f} um: " + ", ".join(cells))
