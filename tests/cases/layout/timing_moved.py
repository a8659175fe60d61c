import sys

# Copies the flow's endpoint report with the setup slack of sign-off's worst setup endpoint raised by a shift in
# ns, and prints that endpoint.
flow, signoff, copy, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])

worst = None
with open(signoff) as stream:
    for line in stream:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack" and fields[1] == "max" and fields[2] == "setup":
            if worst is None or float(fields[4]) < worst[0]:
                worst = (float(fields[4]), fields[5])
if worst is None:
    sys.exit("no setup endpoint in sign-off's report")

moved = 0
with open(flow) as stream, open(copy, "w") as out:
    for line in stream:
        check, pin, slack = line.rstrip("\n").split("\t")
        if check == "setup" and pin == worst[1]:
            slack = f"{float(slack) + shift:.4f}"
            moved += 1
        out.write(f"{check}\t{pin}\t{slack}\n")
if not moved:
    sys.exit(f"{worst[1]} is not in the flow's report")
print(worst[1])
