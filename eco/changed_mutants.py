#!/usr/bin/env python3
"""Lists the drawn mutants that lie in the logic an ECO patch changed, and fails if one of them survived."""
import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("patch")
parser.add_argument("--signals", nargs="*", default=[], help="registers and nets whose logic the patch changed")
parser.add_argument("--tables", nargs="+", required=True, help="mutants.csv of each draw")
arguments = parser.parse_args()

# Lines that the patch adds or changes in the RTL, by file and line number in the patched file
changed = set()
added = []
path = None
line = 0
with open(arguments.patch) as stream:
    for text in stream:
        if text.startswith("+++ "):
            name = text[4:].split()[0]
            path = name[2:] if name.startswith("b/") else name
            path = path if path.startswith("rtl/") else None
        elif text.startswith("@@") and path:
            line = int(re.match(r"@@ -\d+(?:,\d+)? \+(\d+)", text).group(1))
        elif path and text.startswith("+"):
            changed.add((path, line))
            code = text[1:].strip().rstrip(";")
            if code and not code.startswith("//"):
                added.append(code)
            line += 1
        elif path and text.startswith(" "):
            line += 1
if not changed:
    print(f"FAIL mutants/changed {arguments.patch} changes no RTL line")
    sys.exit(1)

rows = []
for table in arguments.tables:
    try:
        with open(table) as stream:
            for row in csv.DictReader(stream):
                # A change without a file and line is placed by the source text that it quotes.
                place = re.match(r"(?:.*/)?(rtl/[\w.]+):(\d+):", row["change"])
                if place:
                    on_line = (place.group(1), int(place.group(2))) in changed
                else:
                    quoted = re.findall(r"'([^']*(?:'[bdh][^']*)?)'", row["change"])
                    on_line = any(len(text) >= 4 and (text in code or code in text) for text in quoted for code in added)
                logic = any(f"logic of {signal}" in row["change"] or f" {signal} " in row["change"]
                            for signal in arguments.signals)
                if on_line or logic:
                    rows.append((table, row["number"], row["verdict"], row["run"], row["change"]))
    except (OSError, KeyError) as error:
        print(f"FAIL mutants/input {table} can't be read: {error}")
        sys.exit(1)

for table, number, verdict, run, change in rows:
    print(f"    {table} {number} {verdict} {run or '-'}: {change}")
survived = [row for row in rows if row[2] == "survived"]
if survived:
    print(f"FAIL mutants/changed {len(survived)} of {len(rows)} mutants in the changed logic survived")
    sys.exit(1)
if not rows:
    print(f"FAIL mutants/changed no mutant of {len(arguments.tables)} draws lies in the changed logic")
    sys.exit(1)
print(f"PASS mutants/changed {len(rows)} mutants in the changed logic over {len(arguments.tables)} draws, none survived")
