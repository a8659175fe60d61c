import re
import sys

# Copies a SPEF without the first net inside the level that has a load, so that the net keeps its driver and
# loads but has no parasitics. A net on a port is passed over, since the level above also annotates it. Prints the
# net's name as the SPEF spells it.
source, target = sys.argv[1], sys.argv[2]

with open(source) as stream:
    lines = stream.readlines()

names = {}
for line in lines:
    if line.startswith("*D_NET"):
        break
    found = re.match(r"^(\*\d+) (\S+)", line)
    if found:
        names[found.group(1)] = found.group(2)

start = None
for number, line in enumerate(lines):
    if line.startswith("*D_NET"):
        start = number
        loads = 0
        port = False
    elif start is not None and re.match(r"^\*I \S+ I ", line):
        loads += 1
    elif start is not None and line.startswith("*P "):
        port = True
    elif start is not None and line.startswith("*END"):
        if loads and not port:
            net = lines[start].split()[1]
            del lines[start:number + 1]
            break
        start = None
else:
    sys.exit(f"no net with a load in {source}")

with open(target, "w") as stream:
    stream.writelines(lines)
print(names.get(net, net))
