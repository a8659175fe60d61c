import sys

# Copies the top's LEF with a 10 um square Metal5 obstruction at the notch's middle.
source, outline_file, target = sys.argv[1:4]

with open(outline_file) as stream:
    outline = {line.split()[0]: [float(value) for value in line.split()[1:]] for line in stream if line.strip()}
x0, y0, x1, y1 = outline["notch"]
x, y = (x0 + x1) / 2, (y0 + y1) / 2

with open(source) as stream:
    lines = stream.readlines()
for number, line in enumerate(lines):
    if line.split() == ["OBS"]:
        indent = line[: len(line) - len(line.lstrip())]
        lines[number + 1:number + 1] = [f"{indent}  LAYER Metal5 ;\n",
                                        f"{indent}    RECT {x - 5:.3f} {y - 5:.3f} {x + 5:.3f} {y + 5:.3f} ;\n"]
        break
else:
    sys.exit(f"{source} has no OBS section")
with open(target, "w") as stream:
    stream.writelines(lines)
print(f"{target}: Metal5 obstruction at ({x:.3f}, {y:.3f})")
