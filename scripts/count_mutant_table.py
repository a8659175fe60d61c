#!/usr/bin/env python3
import csv
import sys

# Lines of the count, and the count's lines in the register core of the top
COUNT_LOGIC = ("rtl/spc_event_count.sv", "events", "read_kept")

if len(sys.argv) < 2:
    sys.exit("usage: count_mutant_table.py MUTANTS_CSV...")

survivors = []
print(f"{'draw':36} {'drawn':>5} {'count':>5} {'caught':>6} {'replaced':>8} {'survived':>8}")
for path in sys.argv[1:]:
    try:
        with open(path, newline="") as table:
            rows = list(csv.DictReader(table))
    except OSError as error:
        sys.exit(f"count_mutant_table: {error}")
    if not rows or "verdict" not in rows[0] or "change" not in rows[0]:
        sys.exit(f"count_mutant_table: no mutants in {path}")

    count = [row for row in rows if any(word in row["change"] for word in COUNT_LOGIC)]
    if not count:
        sys.exit(f"count_mutant_table: no mutant of {path} lies in the count")
    caught = [row for row in count if row["verdict"] == "caught"]
    left = [row for row in count if row["verdict"] == "survived"]
    replaced = len(count) - len(caught) - len(left)
    survivors += [(path, row) for row in left]
    draw = path.removesuffix("/mutants/mutants.csv")
    print(f"{draw:36} {len(rows):5} {len(count):5} {len(caught):6} {replaced:8} {len(left):8}")

for path, row in survivors:
    print(f"survived in {path}: mutant {row['number']}: {row['change']}")
if survivors:
    print(f"count_mutant_table: FAIL, {len(survivors)} mutants of the count survived")
    sys.exit(1)
print("count_mutant_table: PASS, every mutant drawn in the count was caught")
