import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# The slice's bc_clear moves 0.84 um up its edge, which keeps it between its neighbours, 2.52 um apart.
name = "bc_clear"
found = re.search(r"^(\s*PIN\s+" + re.escape(name) + r"\s*$)(.*?)(^\s*END\s+" + re.escape(name) + r"\s*$)", text, re.M | re.S)
if not found:
    sys.exit(f"no pin {name} in {source}")


def shifted(rect):
    x0, y0, x1, y1 = (float(value) for value in rect.groups())
    return f"RECT {x0:g} {y0 + 0.84:g} {x1:g} {y1 + 0.84:g}"


body = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", shifted, found.group(2))
if body == found.group(2):
    sys.exit(f"pin {name} has no rectangle")
open(target, "w").write(text[:found.start(2)] + body + text[found.end(2):])
