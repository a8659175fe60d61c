import re
import sys

# Copies a SPEF and puts a large resistor in front of one pin (D or CLK) of the first flip-flop whose pin is a
# node of its net's resistor network. Prints the flip-flop's name as the timer spells it.
source, target, pin, ohms = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4]
flop = re.compile(r"^\*I (\*\d+):(\S+) I .*\*D (sg13g2_s?dfrbp\S*)")

with open(source) as stream:
    lines = stream.readlines()

names = {}
for line in lines:
    if line.startswith("*D_NET"):
        break
    found = re.match(r"^(\*\d+) (\S+)", line)
    if found:
        names[found.group(1)] = found.group(2).replace("\\", "")

chosen = None
candidates = set()
resistors = False
for number, line in enumerate(lines):
    if line.startswith("*D_NET"):
        candidates = set()
        continue
    if line.startswith("*"):
        resistors = line.startswith("*RES")
    found = flop.match(line)
    if found and found.group(2) == pin:
        candidates.add(f"{found.group(1)}:{pin}")
        continue
    fields = line.split()
    if chosen is None and resistors and len(fields) == 4 and (fields[1] in candidates or fields[2] in candidates):
        node = fields[1] if fields[1] in candidates else fields[2]
        lines[number] = f"{fields[0]} {fields[1]} {fields[2]} {ohms}\n"
        chosen = names[node.split(":")[0]]

if chosen is None:
    sys.exit(f"no flip-flop {pin} pin is a node of a resistor in {source}")
with open(target, "w") as stream:
    stream.writelines(lines)
print(chosen)
