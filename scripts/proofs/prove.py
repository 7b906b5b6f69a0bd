#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# prove.py    Equivalence proof of the bridge write-data mutant
# -----------------------------------------------------------------------------

import argparse
import difflib
import json
import pathlib
import re
import sys

import sby_job

HERE = pathlib.Path(__file__).resolve().parent
PROJECT = HERE.parent.parent
MITER = HERE / "csd_bridge_miter.sv"
CLOCKS = HERE / "csd_proof_clocks.v"
RTL_FILES = ["csd_sync.sv", "csd_reset_sync.sv", "csd_ring_node.sv", "csd_reg_bridge.sv"]
MUTANT_FILE = "csd_reg_bridge_mutant.sv"
TASK = "bridge_wdata"

# Six port checks in the miter and one assertion in each ring node
ASSERTS = 8
ASSUMES = 13


finish = sby_job.finish


# -----------------------------------------------------------------------------
# Arguments
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--mutant", choices=["survivor", "late"], default="survivor",
                    help="survivor: reg_wdata loads in every cycle; late: it loads one cycle after the "
                         "request is taken, a change that must fail")
parser.add_argument("--power-up", choices=["zero", "any"], default="zero",
                    help="contents of the registers without reset at power-up, the same in both copies")
parser.add_argument("--root", default=str(PROJECT), help="tree that holds rtl/")
parser.add_argument("--out", default=str(PROJECT / "build" / "proofs"), help="work folder")
parser.add_argument("--timeout", type=int, default=570, help="seconds before the proof is given up")
args = parser.parse_args()

root = pathlib.Path(args.root).resolve()
work = pathlib.Path(args.out).resolve()
work.mkdir(parents=True, exist_ok=True)

sby_job.check_tools()

sources = [root / "rtl" / name for name in RTL_FILES]
for path in sources + [MITER, CLOCKS]:
    if not path.is_file():
        finish(False, f"missing file {path}")

# -----------------------------------------------------------------------------
# Mutated bridge
# -----------------------------------------------------------------------------

original = (root / "rtl" / "csd_reg_bridge.sv").read_text()
lines = original.splitlines(keepends=True)

header = [index for index, line in enumerate(lines) if re.fullmatch(r"module csd_reg_bridge \(\n", line)]
opens = [index for index, line in enumerate(lines) if re.fullmatch(r"\s*if \(take\) begin\n", line)]
loads = [index for index, line in enumerate(lines) if re.fullmatch(r"\s*reg_wdata\s*<=\s*access_wdata;\n", line)]
if len(header) != 1 or len(opens) != 1 or len(loads) != 1 or not 0 < loads[0] - opens[0] < 6:
    finish(False, "csd_reg_bridge.sv no longer has the reg_wdata load under take")

indent = re.match(r"\s*", lines[opens[0]]).group(0)
if args.mutant == "survivor":
    moved = [f"{indent}reg_wdata <= access_wdata;\n"]
else:
    moved = [f"{indent}if (busy) begin\n", f"{indent}  reg_wdata <= access_wdata;\n", f"{indent}end\n"]

mutant = list(lines)
del mutant[loads[0]]
mutant[opens[0]:opens[0]] = moved
mutant[header[0]] = "module csd_reg_bridge_mutant (\n"

mutant_path = work / MUTANT_FILE
mutant_path.write_text("".join(mutant))
sys.stdout.writelines(difflib.unified_diff(lines, mutant, "rtl/csd_reg_bridge.sv", MUTANT_FILE))

# -----------------------------------------------------------------------------
# Proof job
# -----------------------------------------------------------------------------

# Signal correspondence merges the two copies before the property search, and
# it needs equal initial values to do so. With unknown power-up contents it
# merges little and the search takes about ten times longer.
power_up = "setundef -zero -init\n" if args.power_up == "zero" else ""

status, returncode, log, log_path, seconds = sby_job.run(
    work, TASK, "abc scorr; pdr", "csd_bridge_miter", [CLOCKS], sources + [mutant_path, MITER],
    args.timeout, power_up)

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

returned = re.findall(r"summary: engine_0 \(abc pdr\) returned (\w+)", log)

witness = work / TASK / "model" / "design_aiger.ywa"
if status in ("PASS", "FAIL") and witness.is_file():
    properties = json.loads(witness.read_text())
    counts = (len(properties["asserts"]), len(properties["assumes"]))
    if counts != (ASSERTS, ASSUMES):
        finish(False, f"{counts[0]} assertions and {counts[1]} assumptions in the model, "
                      f"expected {ASSERTS} and {ASSUMES}")
elif status in ("PASS", "FAIL"):
    finish(False, f"missing {witness}")

setting = f"{args.mutant} mutant, {args.power_up} power-up"
if status == "PASS" and returned == ["PASS"] and returncode == 0:
    finish(True, f"{setting}: {ASSERTS} assertions hold, unbounded (abc pdr), {seconds:.0f} s")

if status == "FAIL":
    failed = re.findall(r"failed assertion \S+ at (\S+) step (\d+)", log)
    trace = re.findall(r"counterexample trace: (\S+)", log)
    for where, step in failed:
        print(f"failed {where} at step {step}")
    where = f", trace {work / trace[0]}" if trace else ", no trace written"
    finish(False, f"{setting}: counterexample{where}")

finish(False, f"{setting}: sby ended with {status} (rc={returncode}), see {log_path}")
