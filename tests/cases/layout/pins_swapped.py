import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# Two frame data pins on the same layer trade places along the notch's south edge.
bodies = {}
for name in ("frame_data[0]", "frame_data[2]"):
    found = re.search(r"^(\s*PIN\s+" + re.escape(name) + r"\s*$)(.*?)(^\s*END\s+" + re.escape(name) + r"\s*$)", text, re.M | re.S)
    if not found:
        sys.exit(f"no pin {name} in {source}")
    bodies[name] = found
first, second = bodies["frame_data[0]"], bodies["frame_data[2]"]
swapped = (text[:first.start(2)] + second.group(2) + text[first.end(2):second.start(2)] + first.group(2)
           + text[second.end(2):])
if swapped == text:
    sys.exit("the pins have the same shapes")
open(target, "w").write(swapped)
