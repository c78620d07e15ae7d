#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PORTS = {"rseq_slice": 8, "rseq_top": 48}
MACRO_MODELS = ["rtl/macros/fakeram_256x128.v", "rtl/macros/fakeregfile_128x64.v", "rtl/macros/fakeregfile_64x64.v"]
SCAN_FLOP = re.compile(r"^\s*(SDFH\w+)\s")
CANNOT_RUN = 2

parser = argparse.ArgumentParser(description="Shift random data through every scan chain of a placed level.")
parser.add_argument("--level", choices=sorted(PORTS), default="rseq_slice")
parser.add_argument("--database", help="default: build/LEVEL/place_global.odb")
parser.add_argument("--slice-database", help="for rseq_top, the slice placed inside it; default: build/rseq_slice/place_global.odb")
parser.add_argument("--case", help="a folder of tests/cases whose edit.tcl changes the database first")
parser.add_argument("--out", help="default: build/scan_shift/LEVEL, or build/scan_shift/CASE for a case")
parser.add_argument("--seed", type=int, default=1)
arguments = parser.parse_args()

level = arguments.level
database = Path(arguments.database or ROOT / f"build/{level}/place_global.odb")
listing = database.parent / "scan_chains.txt"
case = Path(arguments.case).resolve() if arguments.case else None
out = Path(arguments.out or ROOT / "build/scan_shift" / (case.name if case else level)).resolve()
out.mkdir(parents=True, exist_ok=True)


def run(command, log, **options):
    started = time.time()
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, **options)
    (out / log).write_text(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-2000:])
        print(f"SCAN SHIFT FAIL: {command[0]} stopped, see {out / log}")
        sys.exit(CANNOT_RUN)
    return result.stdout, time.time() - started


for needed in (database, listing):
    if not needed.exists():
        print(f"SCAN SHIFT FAIL: no {needed}; build the level to global placement first")
        sys.exit(CANNOT_RUN)

# NETLIST
# Physical-only cells have no Liberty function, so they are left out of the netlist.
def write_netlist(source, target, edit=None):
    script = out / f"{target.stem}.tcl"
    lines = [f"read_db {source}"]
    if edit:
        lines.append(f"source {edit}")
    lines.append(f"write_verilog -remove_cells {{TAPCELL* FILLER* DECAP*}} {target}")
    script.write_text("\n".join(lines) + "\n")
    target.unlink(missing_ok=True)
    run(["openroad", "-no_init", "-exit", "-threads", "1", str(script)], f"{target.stem}.log")
    if not target.exists():
        print(f"SCAN SHIFT FAIL: OpenROAD wrote no {target}, see {out / (target.stem + '.log')}")
        sys.exit(CANNOT_RUN)


write_netlist(database, out / "netlist.v", case / "edit.tcl" if case else None)
netlists = [out / "netlist.v"]

# The top's own chains end at its ports, and each slice's chains pass through ports 8s to 8s + 7.
slice_rows = []
if level == "rseq_top":
    slice_database = Path(arguments.slice_database or ROOT / "build/rseq_slice/place_global.odb")
    slice_listing = slice_database.parent / "scan_chains.txt"
    if slice_database.exists() and slice_listing.exists():
        write_netlist(slice_database, out / "slice_netlist.v")
        netlists.append(out / "slice_netlist.v")
        slice_rows = [line.split() for line in slice_listing.read_text().splitlines()[1:] if line.strip()]
    else:
        print(f"note: no placed slice at {slice_database}, so only the top's own chains are shifted")

# CELL MODELS
# Yosys builds each cell from its Liberty function. It leaves out the clock gate, whose model is tb/icg_model.v.
libraries = sorted(glob.glob(str(ROOT / "build/kit/asap7sc7p5t_*_TT_*.lib")))
if not libraries:
    print("SCAN SHIFT FAIL: no typical Liberty in build/kit; run make kit")
    sys.exit(CANNOT_RUN)
run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {' '.join(libraries)}; write_verilog -noattr {out / 'cells.v'}"],
    "cells.log")

# CHAINS
# Every chain flop is an SDFH, whose only output is QN, so a chain of odd length inverts.
flops = {}
for line in (out / "netlist.v").read_text().splitlines():
    found = SCAN_FLOP.match(line)
    if found:
        flops[found.group(1)] = flops.get(found.group(1), 0) + 1
rows = [line.split() for line in listing.read_text().splitlines()[1:] if line.strip()]
entries = []
for slice_number in range(4 if slice_rows else 0):
    for scan_in, scan_out, clock, length, *ends in slice_rows:
        bit = 8 * slice_number + int(scan_in.split("[")[1].rstrip("]"))
        entries.append((bit, int(length), int(length) % 2, f"u_slice_{slice_number}/{clock}"))
for scan_in, scan_out, clock, length, *ends in rows:
    bit = int(scan_in.split("[")[1].rstrip("]"))
    if scan_out != f"scan_out[{bit}]":
        print(f"SCAN SHIFT FAIL: chain {scan_in} ends on {scan_out}")
        sys.exit(1)
    entries.append((bit, int(length), int(length) % 2, clock))
chain_flops = sum(entry[1] for entry in entries)
own_flops = sum(int(row[3]) for row in rows)
if own_flops != sum(flops.values()):
    print(f"note: the level's own chains hold {own_flops} flops and its netlist {sum(flops.values())} scan flops")
(out / "chains.txt").write_text("".join(f"{bit} {length} {inverting}\n" for bit, length, inverting, clock in entries))

# SIMULATION
sources = [str(ROOT / "tb/scan_shift_tb.sv"), *map(str, netlists), str(out / "cells.v"), str(ROOT / "tb/icg_model.v")]
sources += [str(ROOT / name) for name in MACRO_MODELS]
defines = [f"-DSCAN_PORTS={PORTS[level]}"] + (["-DSCAN_LEVEL_TOP"] if level == "rseq_top" else [])
run(["iverilog", "-g2012", "-s", "scan_shift_tb", *defines, "-o", str(out / "scan_shift.vvp"), *sources], "compile.log")
output, seconds = run(["vvp", "-n", str(out / "scan_shift.vvp"), f"+chains={out / 'chains.txt'}", f"+seed={arguments.seed}"],
                      "simulation.log", timeout=1800)
print(output.strip())
print(f"{level}: {len(entries)} chains, {chain_flops} flops, simulated in {seconds:.0f} s")
lines = [line for line in output.strip().splitlines() if "$finish" not in line]
sys.exit(0 if lines and lines[-1] == "SCAN SHIFT PASS" else 1)
