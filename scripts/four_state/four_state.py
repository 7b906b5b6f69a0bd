#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# four_state.py    Four-state reset simulation under Icarus
# -----------------------------------------------------------------------------

import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
PROJECT = HERE.parent.parent
BENCH = HERE / "csd_four_state_tb.v"
TOP = "csd_four_state_tb"
PASS_LINE = "FOUR-STATE PASS"
SIM_SECONDS = 600
SHOWN_LINES = 60

# Each kit macro model instantiates the behavioural core of its port type.
SRAM_CORES = {
    "RM_IHPSG13_1P_": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
}


def fail(message):
    print(f"FOUR-STATE FAIL: {message}")
    sys.exit(1)


def existing(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"missing file {path}")
    return path


# -----------------------------------------------------------------------------
# Arguments
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", help="gate-level netlist of csd_decoder (default: the RTL of design.json)")
parser.add_argument("--root", default=str(PROJECT), help="tree that holds design.json and the RTL")
parser.add_argument("--design", help="design file whose paths count from --root (default: its design.json)")
parser.add_argument("--out", help="work folder (default: build/scripts/four_state/rtl or /NETLIST)")
args = parser.parse_args()

root = pathlib.Path(args.root).resolve()
design = json.loads(existing(pathlib.Path(args.design) if args.design else root / "design.json").read_text())

if args.netlist:
    sources = [existing(args.netlist).resolve()]
    run_name = pathlib.Path(args.netlist).name.split(".")[0]
else:
    sources = [existing(root / name) for name in design["files"]]
    run_name = "rtl"

work = pathlib.Path(args.out or PROJECT / "build" / "scripts" / "four_state" / run_name).resolve()
work.mkdir(parents=True, exist_ok=True)

# -----------------------------------------------------------------------------
# Kit models
# -----------------------------------------------------------------------------

if "PDK_ROOT" not in os.environ:
    fail("PDK_ROOT is not set")
kit = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
sram_dir = kit / "sg13g2_sram" / "verilog"
cell_dir = kit / "sg13g2_stdcell" / "verilog"

models = []
for macro in design["macros"] or []:
    models.append(existing(sram_dir / f"{macro}.v"))
    cores = [core for prefix, core in SRAM_CORES.items() if macro.startswith(prefix)]
    if not cores:
        fail(f"no behavioural core known for macro {macro}")
    models.append(existing(sram_dir / cores[0]))
models = list(dict.fromkeys(models))
models += [existing(cell_dir / "sg13g2_udp.v"), existing(cell_dir / "sg13g2_stdcell.v")]

# -----------------------------------------------------------------------------
# Compile
# -----------------------------------------------------------------------------

for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(f"{tool} is not on PATH")

image = work / "sim.vvp"
compile_log = work / "compile.log"
command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", TOP, "-o", str(image)]
command += [str(path) for path in models + sources + [BENCH]]
(work / "compile.cmd").write_text(" ".join(command) + "\n")

result = subprocess.run(command, cwd=root, capture_output=True, text=True)
compile_log.write_text(result.stdout + result.stderr)

# Icarus prints a "sorry" for every ifnone path of the cell library and for
# constant selects in always_comb, so those are only counted.
messages = [line for line in compile_log.read_text().splitlines() if line.strip()]
notes = [line for line in messages if "sorry:" in line or "warning:" in line]
for line in messages:
    if line not in notes:
        print(line)
if result.returncode != 0:
    fail(f"iverilog exited with {result.returncode}, see {compile_log}")
print(f"compiled {len(sources)} design files, {len(notes)} notes and warnings in {compile_log}")

# -----------------------------------------------------------------------------
# Simulate
# -----------------------------------------------------------------------------

sim_log = work / "sim.log"
try:
    result = subprocess.run(["vvp", "-n", str(image)], cwd=work, capture_output=True, text=True,
                            timeout=SIM_SECONDS)
except subprocess.TimeoutExpired:
    fail(f"vvp ran past {SIM_SECONDS} s")
sim_log.write_text(result.stdout + result.stderr)

lines = [line.strip() for line in (result.stdout + result.stderr).splitlines() if line.strip()]
lines = [line for line in lines if "$finish called" not in line]
for line in lines[:SHOWN_LINES]:
    print(line)
if len(lines) > SHOWN_LINES:
    print(f"... {len(lines) - SHOWN_LINES} more lines in {sim_log}")
    print(lines[-1])

# An assertion of the design that fires during the run fails it too.
errors = [line for line in lines if line.startswith("ERROR") or line.startswith("FATAL")]

if result.returncode != 0:
    fail(f"vvp exited with {result.returncode}, see {sim_log}")
if errors:
    fail(f"{len(errors)} error lines in {sim_log}")
if not lines or lines[-1] != PASS_LINE:
    fail(f"the bench did not end with {PASS_LINE}, see {sim_log}")
