#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# prove_writer.py    Equivalence proof of the metric writer's entry reset mutant
# -----------------------------------------------------------------------------

# The mutant drops the reset of the queue entries of release 1.2's metric
# writer, which sit in an always block of their own behind u_entry_gate. The
# miter (csd_writer_miter.sv) holds the writer and the mutant on shared
# inputs and asserts that every output the decoder reads is equal after
# reset. --mutant valid drops the reset of the valid flags as well, a change
# that must fail.

import argparse
import pathlib
import re

import sby_job

HERE = pathlib.Path(__file__).resolve().parent
PROJECT = HERE.parent.parent
MITER = HERE / "csd_writer_miter.sv"
CLOCKS = HERE / "csd_proof_clocks.v"
GATE = HERE / "csd_clock_gate_model.sv"
TASK = "writer_entry"
# Six port checks in the miter and the writer's own assertion in each copy
ASSERTS = 8


finish = sby_job.finish


parser = argparse.ArgumentParser()
parser.add_argument("--mutant", choices=["survivor", "valid"], default="survivor",
                    help="survivor: the entries lose their reset; valid: the valid flags too, a change that must fail")
parser.add_argument("--root", default=str(PROJECT / "build" / "lp" / "src"), help="tree that holds rtl/")
parser.add_argument("--out", default=str(PROJECT / "build" / "proofs_writer"), help="work folder")
parser.add_argument("--timeout", type=int, default=570, help="seconds before the proof is given up")
args = parser.parse_args()

root = pathlib.Path(args.root).resolve()
work = pathlib.Path(args.out).resolve()
work.mkdir(parents=True, exist_ok=True)

sby_job.check_tools()

writer = root / "rtl" / "csd_metric_writer.sv"
for path in (writer, MITER, CLOCKS, GATE):
    if not path.is_file():
        finish(False, f"missing file {path}")

# -----------------------------------------------------------------------------
# Mutated writer
# -----------------------------------------------------------------------------

text = writer.read_text()
gated = re.compile(r"(always_ff @\(posedge entry_clk or negedge rst_n\) begin\n\s*if \(!rst_n\) begin\n)(\s*entry <= '0;\n)")
if len(gated.findall(text)) != 1 or text.count("module csd_metric_writer (") != 1:
    finish(False, f"{writer} no longer has the entries' reset behind entry_clk")
mutant = gated.sub(r"\1", text).replace("module csd_metric_writer (", "module csd_metric_writer_mutant (")
if args.mutant == "valid":
    if mutant.count("valid <= '0;") != 1:
        finish(False, f"{writer} no longer has one reset of the valid flags")
    mutant = mutant.replace("valid <= '0;", "")
mutant_path = work / "csd_metric_writer_mutant.sv"
mutant_path.write_text(mutant)

# -----------------------------------------------------------------------------
# Proof job
# -----------------------------------------------------------------------------

status, returncode, log, log_path, seconds = sby_job.run(
    work, TASK, "abc pdr", "csd_writer_miter", [CLOCKS], [GATE, writer, mutant_path, MITER], args.timeout)
asserts = len(re.findall(r'parameter \\FLAVOR "assert"', (work / TASK / "model" / "design.il").read_text())) \
    if (work / TASK / "model" / "design.il").is_file() else None

setting = f"{args.mutant} mutant"
if asserts != ASSERTS:
    finish(False, f"{setting}: {asserts} assertions in the model, expected {ASSERTS}")
if status == "PASS" and returncode == 0:
    finish(True, f"{setting}: {ASSERTS} assertions hold, unbounded (abc pdr), {seconds:.0f} s")
if status == "FAIL":
    finish(False, f"{setting}: counterexample, see {log_path}")
finish(False, f"{setting}: sby ended with {status} (rc={returncode}), see {log_path}")
