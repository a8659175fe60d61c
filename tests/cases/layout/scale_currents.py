import os
import sys

# Copies each NET.current.csv into a folder with every current multiplied by a factor.
factor, folder, sources = float(sys.argv[1]), sys.argv[2], sys.argv[3:]
if not sources:
    sys.exit("no current files to scale")
for source in sources:
    with open(source) as stream, open(os.path.join(folder, os.path.basename(source)), "w") as out:
        out.write(next(stream))
        for line in stream:
            fields = line.rstrip("\n").split(",")
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            out.write(",".join(fields) + "\n")
