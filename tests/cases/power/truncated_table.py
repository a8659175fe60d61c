import os
import sys

# Copies the inputs of a sign-off run's power breakdown into a folder, with the instance table cut off in the
# middle of a line halfway through. Prints the number of the cut line.
source, target = sys.argv[1], sys.argv[2]
for path in ("report.json", "power/power.tcl", "power/mode.sdc", "activity/activity.tcl", "layout/final.v"):
    os.makedirs(os.path.dirname(os.path.join(target, path)) or target, exist_ok=True)
    link = os.path.join(target, path)
    if os.path.lexists(link):
        os.remove(link)
    os.symlink(os.path.abspath(os.path.join(source, path)), link)

with open(os.path.join(source, "power/instances.tsv")) as stream:
    lines = stream.readlines()
cut = len(lines) // 2
with open(os.path.join(target, "power/instances.tsv"), "w") as out:
    out.writelines(lines[:cut])
    out.write(lines[cut][: len(lines[cut]) // 2])
print(cut + 1)
