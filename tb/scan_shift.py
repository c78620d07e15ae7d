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
parser.add_argument("--slice-chains", help="for rseq_top, the chain list of the slice behind its views; default: build/rseq_slice/scan_chains.txt")
parser.add_argument("--plan", required=True, help="chains by clock as the flow plans them, for example 'clk:15 reg_clk:1'")
parser.add_argument("--limit", type=int, required=True, help="most flops in one chain")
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
# The chains are traced in the same session, after the case's edit.
netlist = out / "netlist.v"
trace = out / "trace.txt"
script = out / "netlist.tcl"
lines = [f"read_db {database}"]
if case:
    lines.append(f"source {case / 'edit.tcl'}")
lines.append(f"source {ROOT / 'tb/scan_trace.tcl'}")
lines.append(f"write_verilog -remove_cells {{TAPCELL* FILLER* DECAP*}} {netlist}")
script.write_text("\n".join(lines) + "\n")
netlist.unlink(missing_ok=True)
trace.unlink(missing_ok=True)
run(["openroad", "-no_init", "-exit", "-threads", "1", str(script)], "netlist.log", env={**os.environ, "SCAN_TRACE_OUT": str(trace)})
for written in (netlist, trace):
    if not written.exists():
        print(f"SCAN SHIFT FAIL: OpenROAD wrote no {written}, see {out / 'netlist.log'}")
        sys.exit(CANNOT_RUN)

# The slices are hard blocks to the top. tb/rseq_slice_scan_stub.sv stands in for them with chains of
# the lengths that the slice lists, so the top's ports 8s to 8s + 7 are shifted through them.
slice_rows = []
if level == "rseq_top":
    slice_listing = Path(arguments.slice_chains or ROOT / "build/rseq_slice/scan_chains.txt")
    if not slice_listing.exists():
        print(f"SCAN SHIFT FAIL: no {slice_listing}; build the slice views first")
        sys.exit(CANNOT_RUN)
    slice_rows = [line.split() for line in slice_listing.read_text().splitlines()[1:] if line.strip()]

# CELL MODELS
# Yosys builds each cell from its Liberty function. It leaves out the clock gate, whose model is tb/icg_model.v.
libraries = sorted(glob.glob(str(ROOT / "build/kit/asap7sc7p5t_*_TT_*.lib")))
if not libraries:
    print("SCAN SHIFT FAIL: no typical Liberty in build/kit; run make kit")
    sys.exit(CANNOT_RUN)
run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {' '.join(libraries)}; write_verilog -noattr {out / 'cells.v'}"],
    "cells.log")

# CHAIN RULES
# The listing gives the chains that the flow meant to stitch, the trace those in the database.
flops = {}
for line in netlist.read_text().splitlines():
    found = SCAN_FLOP.match(line)
    if found:
        flops[found.group(1)] = flops.get(found.group(1), 0) + 1
rows = [line.split() for line in listing.read_text().splitlines()[1:] if line.strip()]
listed = {row[0]: row for row in rows}
traced = {}
for line in trace.read_text().splitlines():
    scan_in, end, length, lockups, inversions, first_stages, clocks, blocks, last = line.split(" ")
    traced[scan_in] = dict(end=end, length=int(length), lockups=int(lockups), inversions=int(inversions),
                           first_stages=int(first_stages), clocks=clocks.split(",") if clocks else [],
                           blocks=[] if blocks == "-" else blocks.split(","), last=last)

misses = []
plan = {clock: int(count) for clock, count in (entry.split(":") for entry in arguments.plan.split())}
counted = {}
for row in rows:
    counted[row[2]] = counted.get(row[2], 0) + 1
if counted != plan:
    misses.append(f"chains by clock {counted}, planned {plan}")
if len(traced) != PORTS[level]:
    misses.append(f"{len(traced)} scan_in ports, expected {PORTS[level]}")
for scan_in, chain in sorted(traced.items(), key=lambda item: int(item[0].split("[")[1].rstrip("]"))):
    bit = scan_in.split("[")[1].rstrip("]")
    if chain["end"] != f"scan_out[{bit}]":
        misses.append(f"{scan_in} ends on {chain['end']}, not scan_out[{bit}]")
    if chain["length"] > arguments.limit:
        misses.append(f"{scan_in} has {chain['length']} flops, over {arguments.limit}")
    if chain["first_stages"] or "stage_first" in chain["last"]:
        misses.append(f"{scan_in} takes a synchronizer first stage (last flop {chain['last']})")
    runs = chain["clocks"]
    for before, after in zip(runs, runs[1:]):
        if "lockup" not in (before, after):
            misses.append(f"{scan_in} passes from {before} to {after} without a lockup latch")
    if scan_in in listed:
        if chain["blocks"]:
            misses.append(f"{scan_in} is listed as the level's own chain but passes {chain['blocks']}")
        if chain["length"] != int(listed[scan_in][3]):
            misses.append(f"{scan_in} has {chain['length']} flops, listed with {listed[scan_in][3]}")
    elif chain["length"] or len(chain["blocks"]) != 1:
        misses.append(f"{scan_in} is no chain of the level and should pass one slice alone, "
                      f"but holds {chain['length']} flops and passes {chain['blocks'] or 'no slice'}")
chained = sum(chain["length"] for scan_in, chain in traced.items() if scan_in in listed)
if chained != sum(flops.values()):
    misses.append(f"{sum(flops.values())} scan flops in the netlist, {chained} of them on the traced chains")
for miss in misses:
    print(f"SCAN SHIFT FAIL: {miss}")

# CHAINS TO SHIFT
# Every chain flop is an SDFH, whose only output is QN, so the bit that leaves a chain is inverted once
# for each flop and each inverter on the way. A chain that breaks a rule is still shifted, with the
# length that the listing gives it, so the simulation shows what the break does.
entries = []
for scan_in, chain in traced.items():
    bit = int(scan_in.split("[")[1].rstrip("]"))
    whole = chain["end"] == f"scan_out[{bit}]"
    if scan_in in listed:
        length = chain["length"] if whole else int(listed[scan_in][3])
        inversions = chain["inversions"] if whole else 0
        entries.append((bit, length, (length + inversions) % 2, listed[scan_in][2]))
        continue
    slice_name, slice_pin = (chain["blocks"][0] if chain["blocks"] else f"u_slice_{bit // 8}/scan_in[{bit % 8}]").split("/")
    row = next((row for row in slice_rows if row[0] == slice_pin), None)
    if row is None:
        print(f"SCAN SHIFT FAIL: {slice_name} has no chain from {slice_pin}")
        sys.exit(1)
    inversions = chain["inversions"] if whole else 0
    entries.append((bit, int(row[3]), (int(row[3]) + inversions) % 2, f"{slice_name}/{row[2]}"))
entries.sort()
chain_flops = sum(entry[1] for entry in entries)
(out / "chains.txt").write_text("".join(f"{bit} {length} {inverting}\n" for bit, length, inverting, clock in entries))

# SIMULATION
sources = [str(ROOT / "tb/scan_shift_tb.sv"), str(netlist), str(out / "cells.v"), str(ROOT / "tb/icg_model.v")]
sources += [str(ROOT / name) for name in MACRO_MODELS]
stub_lengths = []
if level == "rseq_top":
    sources.append(str(ROOT / "tb/rseq_slice_scan_stub.sv"))
    stub_lengths = [f"+slice_chain{row[0].split('[')[1].rstrip(']')}={row[3]}" for row in slice_rows]
defines = [f"-DSCAN_PORTS={PORTS[level]}"] + (["-DSCAN_LEVEL_TOP"] if level == "rseq_top" else [])
run(["iverilog", "-g2012", "-s", "scan_shift_tb", *defines, "-o", str(out / "scan_shift.vvp"), *sources], "compile.log")
output, seconds = run(["vvp", "-n", str(out / "scan_shift.vvp"), f"+chains={out / 'chains.txt'}", f"+seed={arguments.seed}",
                       *stub_lengths], "simulation.log", timeout=1800)
print(output.strip())
for bit, length, inverting, clock in entries:
    print(f"scan_in[{bit}]: {length} flops on {clock}, {traced[f'scan_in[{bit}]']['lockups']} lockups, "
          f"{traced[f'scan_in[{bit}]']['inversions']} inverters")
print(f"{level}: {len(entries)} chains, {chain_flops} flops, simulated in {seconds:.0f} s")
lines = [line for line in output.strip().splitlines() if "$finish" not in line]
if misses:
    print(f"SCAN SHIFT FAIL: {len(misses)} chain rules broken")
sys.exit(0 if lines and lines[-1] == "SCAN SHIFT PASS" and not misses else 1)
