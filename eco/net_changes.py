#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# net_changes.py    Nets whose wiring differs between two DEF files
# -----------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--changed", required=True, help="nets that the change routes again, one a line")
args = parser.parse_args()


# Routed length in um of a net statement, from the points of its paths
def length(statement):
    total = 0
    for path in re.split(r"\+ ROUTED|\+ FIXED|NEW", statement)[1:]:
        last = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path):
            if last is None:
                last = (int(x), int(y))
                continue
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            total += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
    return total / 1000.0


def nets(path, special=True):
    text = open(path).read()
    found = {}
    pattern = r"^(?:SPECIAL)?NETS \d+ ;$(.*?)^END (?:SPECIAL)?NETS$" if special else r"^NETS \d+ ;$(.*?)^END NETS$"
    for section in re.findall(pattern, text, re.M | re.S):
        for statement in section.split(" ;")[:-1]:
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                sys.exit(f"net_changes.py: can't read a net statement in {path}: {statement.strip()[:60]}")
            found[words[1]] = " ".join(words)
    if not found:
        sys.exit(f"net_changes.py: no nets in {path}")
    return found


before = nets(args.before)
after = nets(args.after)
changed = {line.strip() for line in open(args.changed) if line.strip()}
differ = sorted(name for name in before.keys() | after.keys() if before.get(name) != after.get(name))
unexpected = [name for name in differ if name not in changed]
print(f"net_changes.py: {len(differ)} nets differ, {len(differ) - len(unexpected)} of them routed again by the change")
signal_before = nets(args.before, special=False)
signal_after = nets(args.after, special=False)
print("net_changes.py: signal wire %.0f um before, %.0f um after; the nets that differ %.0f um before, %.0f um after"
      % (sum(length(text) for text in signal_before.values()), sum(length(text) for text in signal_after.values()),
         sum(length(signal_before.get(name, "")) for name in differ), sum(length(signal_after.get(name, "")) for name in differ)))
for name in unexpected:
    print(f"net_changes.py: {name} differs but was not changed")
sys.exit(1 if unexpected else 0)
