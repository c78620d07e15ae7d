#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MACRO_MODELS = ["rtl/macros/fakeram_256x128.v", "rtl/macros/fakeregfile_128x64.v", "rtl/macros/fakeregfile_64x64.v"]
CANNOT_RUN = 2

parser = argparse.ArgumentParser(description="Four-state simulation of rseq_top from reset under Icarus Verilog.")
parser.add_argument("--case", help="a folder of tests/cases whose patches change a scratch copy of the RTL")
parser.add_argument("--out", help="default: build/xcheck/top, or build/xcheck/CASE for a case")
arguments = parser.parse_args()

case = Path(arguments.case).resolve() if arguments.case else None
out = Path(arguments.out or ROOT / "build/xcheck" / (case.name if case else "top")).resolve()
design = json.loads((ROOT / "design.json").read_text())


def run(command, log, cwd=ROOT):
    started = time.time()
    result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (out / log).write_text(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-2000:])
        print(f"XCHECK FAIL: {command[0]} stopped, see {out / log}")
        sys.exit(CANNOT_RUN)
    return result.stdout, time.time() - started


# SCRATCH RTL
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)
for name in design["files"]:
    (out / name).parent.mkdir(parents=True, exist_ok=True)
    shutil.copy(ROOT / name, out / name)
if case:
    patches = sorted(case.glob("*.patch"))
    if not patches:
        print(f"XCHECK FAIL: no patch in {case}")
        sys.exit(CANNOT_RUN)
    for patch in patches:
        run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-i", str(patch)], f"{patch.stem}.log", cwd=out)

# NETLIST
# Icarus reads too little of the RTL's SystemVerilog, so Yosys elaborates it without a cell library and
# writes plain Verilog. Assertions are removed, and the macros and the clock gate keep their models.
files = " ".join(str(out / name) for name in design["files"])
blackboxes = " ".join(str(ROOT / name) for name in ["tb/icg_model.v"] + MACRO_MODELS)
script = (f"read_verilog -lib {blackboxes}; read_slang {files} --top {design['top']}; "
          f"hierarchy -top {design['top']}; proc; chformal -remove; opt_clean; write_verilog -noattr {out / 'rtl.v'}")
run(["yosys", "-q", "-p", script], "yosys.log")

# SIMULATION
sources = [str(ROOT / "tb/xcheck_tb.sv"), str(out / "rtl.v"), str(ROOT / "tb/icg_model.v")]
sources += [str(ROOT / name) for name in MACRO_MODELS]
run(["iverilog", "-g2012", "-s", "xcheck_tb", "-o", str(out / "xcheck.vvp"), *sources], "compile.log")
output, seconds = run(["vvp", "-n", str(out / "xcheck.vvp")], "simulation.log")
lines = [line for line in output.strip().splitlines() if "$finish" not in line]
print("\n".join(lines))
print(f"simulated in {seconds:.0f} s")
sys.exit(0 if lines and lines[-1] == "XCHECK PASS" else 1)
