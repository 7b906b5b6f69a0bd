#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# sources.py    Patched design copy of an ECO
# -----------------------------------------------------------------------------

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--patch", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

root = pathlib.Path.cwd()
out = pathlib.Path(args.out)
design = json.loads((root / "design.json").read_text())

# Copy
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)
for folder in ("rtl", "tb"):
    shutil.copytree(root / folder, out / folder)
shutil.copy(root / "design.json", out / "design.json")

# Patch
with open(args.patch) as patch:
    result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "--forward", "-s", "-d", str(out)], stdin=patch)
if result.returncode != 0:
    sys.exit(f"sources.py: {args.patch} does not apply")

# Paths
# Sign-off reads the design file's paths from the project's root, so the
# copied sources are named through the output folder. Test inputs stay where
# they are.
patched = json.loads((out / "design.json").read_text())


def moved(path):
    if path.split("/")[0] in ("rtl", "tb"):
        return str(out / path)
    return path


patched["files"] = [moved(path) for path in patched["files"]]
patched["bench"]["files"] = [moved(path) for path in patched["bench"]["files"]]
(out / "design.json").write_text(json.dumps(patched, indent=2) + "\n")
print(f"sources.py: {args.patch} applied in {out}")
