#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

from proof_passed import proof_passed

# Lines of the count, and the count's lines in the register core of the top
COUNT_LOGIC = ("rtl/spc_event_count.sv", "events", "read_kept")

# Changes that make count-proof proves to leave every output of the count as it is, as sign-off words them after
# the file and line, with the proof's tasks under --proofs. Each task must have ended in PASS in prove mode.
EQUIVALENT = {
    ("rtl/spc_event_count.sv", "clear_held is never reset"): ("survivor", "survivor_pdr"),
}
PROOF_TARGET = "make count-proof"

parser = argparse.ArgumentParser(description="Tables the mutants of the event count in sign-off's draws.")
parser.add_argument("--proofs", help="folder of make count-proof's tasks")
parser.add_argument("tables", nargs="+", metavar="MUTANTS_CSV")
arguments = parser.parse_args()


def proved(change):
    match = re.match(r"([^:]+):\d+: (.*)$", change)
    if not match or not arguments.proofs:
        return False
    tasks = EQUIVALENT.get((match.group(1), match.group(2)))
    return tasks is not None and all(proof_passed(os.path.join(arguments.proofs, task)) for task in tasks)


survivors = []
equivalent = []
print(f"{'draw':36} {'drawn':>5} {'count':>5} {'caught':>6} {'replaced':>8} {'proved':>6} {'survived':>8}")
for path in arguments.tables:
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
    survived = [row for row in count if row["verdict"] == "survived"]
    left = [row for row in survived if not proved(row["change"])]
    same = [row for row in survived if proved(row["change"])]
    replaced = len(count) - len(caught) - len(survived)
    survivors += [(path, row) for row in left]
    equivalent += [(path, row) for row in same]
    draw = path.removesuffix("/mutants/mutants.csv")
    print(f"{draw:36} {len(rows):5} {len(count):5} {len(caught):6} {replaced:8} {len(same):6} {len(left):8}")

for path, row in equivalent:
    print(f"equivalent in {path}: mutant {row['number']}: {row['change']}, proved by {PROOF_TARGET}")
for path, row in survivors:
    print(f"survived in {path}: mutant {row['number']}: {row['change']}")
if survivors:
    print(f"count_mutant_table: FAIL, {len(survivors)} mutants of the count survived")
    sys.exit(1)
print("count_mutant_table: PASS, every mutant drawn in the count was caught or proved equivalent")
