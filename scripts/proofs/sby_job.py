# -----------------------------------------------------------------------------
# sby_job.py    Writing, running and reading one SymbiYosys proof job
# -----------------------------------------------------------------------------

import pathlib
import re
import shutil
import subprocess
import sys
import time


def finish(passed, message):
    print(f"PROOF {'PASS' if passed else 'FAIL'} {message}")
    sys.exit(0 if passed else 1)


def check_tools():
    for tool in ("sby", "yosys", "yosys-abc"):
        if shutil.which(tool) is None:
            finish(False, f"{tool} is not on PATH")


def run(work, task, engine, top, formal, slang, timeout, extra=""):
    """Writes work/task.sby, runs it in prove mode and returns the status of
    its single DONE line, sby's return code, the log and the seconds taken.
    formal files are read as Verilog with -formal, slang files by read_slang,
    and extra lines follow prep in the script."""
    job = work / f"{task}.sby"
    job.write_text(f"""[options]
mode prove
multiclock on
timeout {timeout}

[engines]
{engine}

[script]
read_verilog -formal {' '.join(path.name for path in formal)}
read_slang {' '.join(path.name for path in slang)} --top {top}
prep -top {top}
{extra}
[files]
""" + "".join(f"{path}\n" for path in list(formal) + list(slang)))

    log_path = work / f"{task}.log"
    started = time.monotonic()
    try:
        result = subprocess.run(["sby", "-f", "-d", str(work / task), str(job)], cwd=work,
                                capture_output=True, text=True, timeout=timeout + 60)
    except subprocess.TimeoutExpired:
        finish(False, f"sby did not end within {timeout + 60} s")
    seconds = time.monotonic() - started
    log_path.write_text(result.stdout + result.stderr)
    log = log_path.read_text()

    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", log)
    if len(done) != 1:
        finish(False, f"no single DONE line in {log_path}")
    return done[0][0], result.returncode, log, log_path, seconds
