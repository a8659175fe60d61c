#!/usr/bin/env python3
"""Tables sign-off's mutants that fall in the logic of release 1.1's change, from the mutants.csv of each draw,
and fails if one of them survived."""
import csv
import sys

NEW_LOGIC = ("spc_event_count.sv", "events", "read_kept")
survivors = []
print(f"{'draw':40} {'drawn':>5} {'new':>4} {'caught':>6} {'survived':>8}")
for path in sys.argv[1:]:
    try:
        rows = list(csv.DictReader(open(path)))
    except OSError as error:
        sys.exit(f"eco_mutant_table: {error}")
    if not rows:
        sys.exit(f"eco_mutant_table: no mutants in {path}")
    new = [row for row in rows if any(word in row["change"] for word in NEW_LOGIC)]
    caught = [row for row in new if row["verdict"] == "caught"]
    left = [row for row in new if row["verdict"] == "survived"]
    survivors += [(path, row) for row in left]
    print(f"{path:40} {len(rows):5} {len(new):4} {len(caught):6} {len(left):8}")
for path, row in survivors:
    print(f"survived ({path}): {row['verdict']}: {row['change']}")
sys.exit(1 if survivors else 0)
