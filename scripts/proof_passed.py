#!/usr/bin/env python3
import os
import sys


# The verdict in a proof task's status and the mode in its config.sby, as the solver leaves them
def proof_state(folder):
    try:
        with open(os.path.join(folder, "status")) as status:
            verdict = status.read().split()[:1]
        with open(os.path.join(folder, "config.sby")) as config:
            modes = [words[1] for words in map(str.split, config) if len(words) == 2 and words[0] == "mode"]
    except OSError as error:
        return None, error.strerror
    return " ".join(verdict), " ".join(modes)


def proof_passed(folder):
    return proof_state(folder) == ("PASS", "prove")


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: proof_passed.py TASK_FOLDER...")
    failed = [folder for folder in sys.argv[1:] if not proof_passed(folder)]
    for folder in failed:
        verdict, mode = proof_state(folder)
        if verdict is None:
            print(f"{folder}: not proved, its status or options can't be read ({mode})")
        else:
            print(f"{folder}: not proved, verdict '{verdict}' in mode '{mode}'")
    sys.exit(1 if failed else 0)
