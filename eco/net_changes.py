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


def nets(path):
    text = open(path).read()
    found = {}
    for section in re.findall(r"^(?:SPECIAL)?NETS \d+ ;$(.*?)^END (?:SPECIAL)?NETS$", text, re.M | re.S):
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
for name in unexpected:
    print(f"net_changes.py: {name} differs but was not changed")
sys.exit(1 if unexpected else 0)
