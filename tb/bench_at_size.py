#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = Path("rtl/slice/rseq_slice_pkg.sv")
DEFAULT_LINE = re.compile(r"(localparam int TRACKED_SOURCES = )\d+;")

parser = argparse.ArgumentParser(description="Run the top-level bench on a scratch copy of the RTL with another NUM_SOURCES.")
parser.add_argument("--sources", type=int, required=True)
parser.add_argument("--jobs", type=int, default=3)
parser.add_argument("--out", default=None)
parser.add_argument("--test", action="append", help="run only these tests")
parser.add_argument("--no-assert", action="store_true", help="leave out the RTL's assertions, as a mutant run does")
parser.add_argument("--patch", action="append", default=[], help="a patch for the scratch RTL, applied with -p1")
arguments = parser.parse_args()

if not 48 <= arguments.sources <= 96:
    sys.exit(f"NUM_SOURCES {arguments.sources} is outside 48 to 96")
out = Path(arguments.out or ROOT / f"build/bench_sources_{arguments.sources}").resolve()
design = json.loads((ROOT / "design.json").read_text())

# SCRATCH RTL
if out.exists():
    shutil.rmtree(out)
(out / "rtl").mkdir(parents=True)
files = []
for name in design["files"]:
    copy = out / name
    copy.parent.mkdir(parents=True, exist_ok=True)
    shutil.copy(ROOT / name, copy)
    files.append(copy)
package = out / PACKAGE
text, count = DEFAULT_LINE.subn(rf"\g<1>{arguments.sources};", package.read_text())
if count != 1:
    sys.exit(f"no TRACKED_SOURCES default in {PACKAGE}")
package.write_text(text)
for patch in arguments.patch:
    applied = subprocess.run(["patch", "-p1", "--forward", "-i", str(Path(patch).resolve())], cwd=out,
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if applied.returncode != 0:
        print(applied.stdout)
        sys.exit(f"{patch} does not apply")

# MACRO AND CELL MODELS
models = [ROOT / "tb/icg_model.v"]
for config in ("signoff/rseq_top.toml",):
    for line in (ROOT / config).read_text().splitlines():
        found = re.match(r'model = \["(.+)"\]', line.strip())
        if found:
            models.append(ROOT / found.group(1))

# BUILD
bench = [ROOT / name for name in design["bench"]["files"]]
command = ["verilator", "--cc", "--main", "--exe", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
           "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "--output-groups", str(arguments.jobs),
           "--output-split-cfuncs", "1000", "--Mdir", str(out / "obj"), "--top-module", design["bench"]["top"],
           "--prefix", "Vbench", "-o", "bench"]
command += ["--no-assert"] if arguments.no_assert else []
command += [str(path) for path in models + files + bench]
started = time.time()
build = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
if build.returncode == 0:
    # The bench's own code lands in one 16 MB function, which takes nine minutes at -O1 and under one at -O0.
    make = ["make", "-s", "-C", str(out / "obj"), "-f", "Vbench.mk", "-j", str(arguments.jobs), "OPT_FAST=-O0",
            "OPT_GLOBAL=-O0", "OPT_SLOW=-O0"]
    build = subprocess.run(make, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
(out / "build.log").write_text(build.stdout)
if build.returncode != 0:
    print(build.stdout[-3000:])
    sys.exit(f"bench build failed at NUM_SOURCES {arguments.sources}")
print(f"built at NUM_SOURCES {arguments.sources} in {time.time() - started:.0f} s")

# RUNS
period = design["clocks"][0]["period_ns"]
failed = 0
for plusargs in design["bench"]["plusargs"]:
    name = plusargs.replace("+", "").replace(" ", ",")
    if arguments.test and not any(f"test={test}" in name for test in arguments.test):
        continue
    # The timeout and boundaries runs take about three minutes at 96 sources, so the limit only catches a hang
    started = time.time()
    run = subprocess.run([str(out / "obj" / "bench"), *plusargs.split(), f"+period_ns={period}"], cwd=ROOT,
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    (out / f"run.{name}.log").write_text(run.stdout)
    lines = [line for line in run.stdout.strip().splitlines() if not line.startswith("- ")]
    passed = run.returncode == 0 and lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in run.stdout
    failed += not passed
    summary = next((line for line in lines if " cycles, cells accepted " in line), "")
    print(f"{'PASS' if passed else 'FAIL'}  {name:18s} {time.time() - started:5.2f} s  {summary}")
    if not passed:
        for line in [line for line in lines if "BENCH FAIL" in line][:5]:
            print("      " + line)

print(f"NUM_SOURCES {arguments.sources}: {'every run passed' if failed == 0 else f'{failed} runs failed'}")
sys.exit(1 if failed else 0)
