import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("flow", help="the flow's endpoint report, setup and hold lines (corner_endpoints.rpt)")
parser.add_argument("slow", help="sign-off's sta.tsv of the functional mode at the slow corner")
parser.add_argument("fast", help="sign-off's sta.tsv of the functional mode at the fast corner")
parser.add_argument("--count", type=int, default=50)
parser.add_argument("--limit", type=float, default=0.05)
arguments = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def lines_of(path):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
        return []


def keep_worst(table, pin, slack):
    table[pin] = min(slack, table.get(pin, slack))


# FLOW
flow = {"setup": {}, "hold": {}}
for number, line in enumerate(lines_of(arguments.flow), 1):
    fields = line.split("\t")
    try:
        check, pin, slack = fields
        keep_worst(flow[check], pin, float(slack))
    except (ValueError, KeyError):
        fail(f"{arguments.flow}:{number}: unparsed line: {line}")

# SIGN-OFF
# Rows are: slack, side, check, port, slack in ns, endpoint, startpoint. A latch that borrows ends at zero slack
# in both tools by construction, so it is left out of the worst endpoints.
def signoff_slacks(path, side):
    table = {}
    ended = False
    for number, line in enumerate(lines_of(path), 1):
        fields = line.split("\t")
        ended = ended or fields[0] == "end"
        if fields[0] != "slack":
            continue
        try:
            _, row_side, check, _, slack, pin, _ = fields
            slack = float(slack)
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {line}")
            continue
        if row_side != side or check.startswith("latch") and slack == 0.0:
            continue
        keep_worst(table, pin, slack)
    if not ended:
        fail(f"{path}: no end line, so the report is cut short")
    return table


signoff = {"setup": signoff_slacks(arguments.slow, "max"), "hold": signoff_slacks(arguments.fast, "min")}

# TABLE
worst = {}
for check in ("setup", "hold"):
    if not flow[check]:
        fail(f"no {check} endpoints in the flow's report")
    if not signoff[check]:
        fail(f"no {check} endpoints in sign-off's report")
    ends = sorted(signoff[check], key=lambda pin: (signoff[check][pin], pin))[: arguments.count]
    corner = "slow" if check == "setup" else "fast"
    print(f"\n{check.upper()} AT THE {corner.upper()} CORNER, sign-off's {len(ends)} worst endpoints (ns)")
    print(f"{'':>3}  {'endpoint':<64} {'sign-off':>9} {'flow':>9} {'flow - sign-off':>16}")
    worst[check] = (0.0, "")
    for rank, pin in enumerate(ends, 1):
        if pin not in flow[check]:
            print(f"{rank:>3}  {pin:<64} {signoff[check][pin]:>9.3f} {'-':>9} {'-':>16}")
            fail(f"{check} {pin}: not in the flow's report")
            continue
        difference = flow[check][pin] - signoff[check][pin]
        mark = " over" if abs(difference) > arguments.limit else ""
        print(f"{rank:>3}  {pin:<64} {signoff[check][pin]:>9.3f} {flow[check][pin]:>9.3f} {difference:>+16.3f}{mark}")
        if abs(difference) > abs(worst[check][0]):
            worst[check] = (difference, pin)
        if mark:
            fail(f"{check} {pin}: flow {flow[check][pin]:.3f} ns, sign-off {signoff[check][pin]:.3f} ns, "
                 f"{difference:+.3f} ns apart (limit {arguments.limit} ns)")

print()
for check, (difference, pin) in worst.items():
    print(f"{check}: largest difference {difference:+.3f} ns {pin}")
if failures:
    print(f"timing-compare: FAIL, {len(failures)} faults")
    sys.exit(1)
print("timing-compare: PASS")
