import json
import re
import sys

limit = float(sys.argv[1])
levels = sys.argv[2:]
failures = 0


def result(name, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name} {detail}")
    failures += not passed


# DROPS BY LEVEL
# Each level's sign-off run gives its worst static drop on each supply net as a share of the supply.
drops = {}
for path in levels:
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        result(f"input/{path}", False, f"cannot be read: {error}")
        sys.exit(1)
    name = report.get("name", path)
    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        result(f"input/{name}", False, f"{path} holds no result of the ir check")
        sys.exit(1)
    # Other items of the check, such as a stale pending row, hold no drop.
    for item in check["items"]:
        if not item["name"].startswith("drop/"):
            continue
        rail = item["name"].removeprefix("drop/")
        found = re.match(r"([-0-9.eE+]+) %", item.get("text", ""))
        if item["status"] == "error" or not found:
            result(f"input/{name}/{rail}", False, f"no drop measured: {item.get('text', '')}")
            continue
        drops.setdefault(rail, {})[name] = float(found.group(1))

# SUM BY RAIL
for rail, shares in sorted(drops.items()):
    if len(shares) != len(levels):
        result(f"ir/{rail}", False, f"measured at {', '.join(shares)} only, of {len(levels)} levels")
        continue
    total = sum(shares.values())
    parts = " + ".join(f"{level} {share:.3f}" for level, share in shares.items())
    result(f"ir/{rail}", total <= limit, f"{total:.3f} % ({parts}), at most {limit} %")
if not drops:
    result("ir", False, "no rail was measured")

sys.exit(1 if failures else 0)
