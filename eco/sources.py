#!/usr/bin/env python3
"""Points a patched copy's design.json at the copy's own files, so that sign-off reads them from the root."""
import json
import sys
from pathlib import Path

copy = Path(sys.argv[1])
path = copy / "design.json"
design = json.loads(path.read_text())
prefix = copy.as_posix() + "/"


def moved(names):
    return [prefix + name for name in names]


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
bench = design["bench"]
bench["files"] = moved(bench["files"])
bench["inc"] = moved(bench["inc"])
bench["data"] = moved(bench["data"])
bench["plusargs"] = [f"{args} +cases={prefix}tests/cases/" for args in bench["plusargs"]]
design["model"] = prefix + design["model"]
path.write_text(json.dumps(design, indent=2) + "\n")
