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
INSTANCE = re.compile(r"^\s*(\w+)\s+\S+\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
PHYSICAL_ONLY = "TAPCELL* FILLER* DECAP*"
CANNOT_RUN = 2

parser = argparse.ArgumentParser(description="Shift random data through every scan chain of a placed or routed level.")
parser.add_argument("--level", choices=sorted(PORTS), default="rseq_slice")
parser.add_argument("--database", help="default: build/LEVEL/place_global.odb")
parser.add_argument("--slice-database", help="for rseq_top, the slice database behind its views, with scan_chains.txt "
                    "beside it; default: the file of the same name in build/rseq_slice")
parser.add_argument("--plan", required=True, help="chains by clock as the flow plans them, for example 'clk:15 reg_clk:1'")
parser.add_argument("--limit", type=int, required=True, help="most flops in one chain")
parser.add_argument("--case", help="a folder of tests/cases whose edit.tcl changes the database first")
parser.add_argument("--out", help="default: build/scan_shift/LEVEL, or build/scan_shift/CASE for a case")
parser.add_argument("--seed", type=int, default=1)
arguments = parser.parse_args()

level = arguments.level
database = Path(arguments.database or ROOT / f"build/{level}/place_global.odb").resolve()
case = Path(arguments.case).resolve() if arguments.case else None
out = Path(arguments.out or ROOT / "build/scan_shift" / (case.name if case else level)).resolve()
out.mkdir(parents=True, exist_ok=True)
started = time.time()


def cannot_run(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(CANNOT_RUN)


def run(command, log, **options):
    begun = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, **options)
    except subprocess.TimeoutExpired:
        cannot_run(f"{command[0]} ran past {options['timeout']} s")
    (out / log).write_text(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-2000:])
        cannot_run(f"{command[0]} stopped, see {out / log}")
    return result.stdout, time.time() - begun


def bit_of(port):
    return int(port.split("[")[1].rstrip("]"))


# NETLIST AND TRACE
# Physical-only cells have no Liberty function, so they are left out of the netlist.
# The chains are traced in the same session, after the case's edit.
def netlist_and_trace(source, name, edit=None):
    netlist = out / f"{name}.v"
    trace = out / f"{name}_trace.txt"
    script = out / f"{name}.tcl"
    lines = [f"read_db {source}", f"source {ROOT / 'tb/scan_links.tcl'}"]
    if edit:
        lines.append(f"source {edit / 'edit.tcl'}")
    lines.append(f"source {ROOT / 'tb/scan_trace.tcl'}")
    lines.append(f"write_verilog -remove_cells {{{PHYSICAL_ONLY}}} {netlist}")
    script.write_text("\n".join(lines) + "\n")
    netlist.unlink(missing_ok=True)
    trace.unlink(missing_ok=True)
    run(["openroad", "-no_init", "-exit", "-threads", "1", str(script)], f"{name}.log",
        env={**os.environ, "SCAN_TRACE_OUT": str(trace)})
    for written in (netlist, trace):
        if not written.exists():
            cannot_run(f"OpenROAD wrote no {written}, see {out / (name + '.log')}")
    traced = {}
    for line in trace.read_text().splitlines():
        fields = line.split(" ")
        if len(fields) != 9:
            cannot_run(f"unparsed trace line in {trace}: {line}")
        scan_in, end, length, lockups, inversions, first_stages, clocks, blocks, last = fields
        traced[scan_in] = dict(end=end, length=int(length), lockups=int(lockups), inversions=int(inversions),
                               first_stages=int(first_stages), clocks=clocks.split(",") if clocks else [],
                               blocks=[] if blocks == "-" else blocks.split(","), last=last)
    return netlist, traced


def listing_of(source):
    listing = source.parent / "scan_chains.txt"
    if not listing.exists():
        cannot_run(f"no {listing}; build the level to global placement first")
    rows = [line.split() for line in listing.read_text().splitlines()[1:] if line.strip()]
    for row in rows:
        if len(row) != 6 or not row[3].isdigit():
            cannot_run(f"unparsed line in {listing}: {' '.join(row)}")
    return {row[0]: row for row in rows}


if not database.exists():
    cannot_run(f"no {database}; build the level first")
listed = listing_of(database)
netlist, traced = netlist_and_trace(database, "netlist", case)

# The slices are hard blocks to the top, so the netlist of the slice database behind the top's views
# is simulated under every copy, and the top's ports 8s to 8s + 7 are shifted through its flops.
slice_netlist = None
slice_traced = {}
slice_listed = {}
if level == "rseq_top":
    slice_database = Path(arguments.slice_database or ROOT / "build/rseq_slice" / database.name).resolve()
    if not slice_database.exists():
        cannot_run(f"no {slice_database}; build the slice first")
    slice_listed = listing_of(slice_database)
    slice_netlist, slice_traced = netlist_and_trace(slice_database, "slice_netlist")

# CELL MODELS
# Yosys builds each cell from its Liberty function. It leaves out the clock gates, whose models are
# written here from the Liberty's clock-gating attributes, one for every size and threshold voltage.
# A gate with an unknown enable reports it, because the 0 to x edge that it passes on still clocks
# every flop behind it, and an open test enable would otherwise shift as if it were connected.
libraries = sorted(glob.glob(str(ROOT / "build/kit/asap7sc7p5t_*_TT_*.lib")))
if not libraries:
    cannot_run("no typical Liberty in build/kit; run make kit")
run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {' '.join(libraries)}; write_verilog -noattr {out / 'cells.v'}"],
    "cells.log")

CLOCK_GATE_MODELS = {
    "latch_posedge_precontrol": "enable_latched = {enable} | {test}",
    "latch_posedge": "enable_latched = {enable}",
}


def clock_gate_models(path):
    models = []
    for library in libraries:
        text = Path(library).read_text()
        if "clock_gating_integrated_cell" not in text:
            continue
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            cell = block.split(")", 1)[0].strip().strip('"')
            kind = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", block)
            if not kind:
                continue
            if kind.group(1) not in CLOCK_GATE_MODELS:
                cannot_run(f"{cell} in {library} is a {kind.group(1)} clock gate, which has no model here")
            roles = {}
            pin = None
            for found in re.finditer(r"\bpin\s*\(\s*\"?(\w+)|clock_gate_(clock|enable|test|out)_pin\s*:\s*true", block):
                if found.group(1):
                    pin = found.group(1)
                else:
                    roles[found.group(2)] = pin
            needed = ["out", "enable", "clock"] + (["test"] if "{test}" in CLOCK_GATE_MODELS[kind.group(1)] else [])
            if sorted(roles) != sorted(needed) or None in roles.values():
                cannot_run(f"{cell} in {library} names clock-gate pins {roles}")
            latch = CLOCK_GATE_MODELS[kind.group(1)].format(**roles)
            declarations = "".join(f"  {'output' if role == 'out' else 'input'} wire {roles[role]};\n" for role in needed)
            models.append(f"module {cell} ({', '.join(roles[role] for role in needed)});\n{declarations}\n"
                          f"  reg enable_latched;\n  reg reported = 1'b0;\n\n"
                          f"  always_latch\n    if (!{roles['clock']}) {latch};\n\n"
                          f"  assign {roles['out']} = {roles['clock']} & enable_latched;\n\n"
                          f"  always @(posedge {roles['clock']})\n"
                          f"    if (enable_latched !== 1'b0 && enable_latched !== 1'b1 && !reported) begin\n"
                          f"      $display(\"SCAN SHIFT FAIL: %m passes a shift edge with an unknown enable\");\n"
                          f"      reported = 1'b1;\n    end\n\nendmodule\n")
    path.write_text("".join(models))


clock_gates = out / "clock_gates.v"
clock_gate_models(clock_gates)

# Every master of the netlists must have a model, or the simulation would not be of the netlist.
sources = [str(ROOT / "tb/scan_shift_tb.sv"), str(netlist)] + ([str(slice_netlist)] if slice_netlist else [])
sources += [str(out / "cells.v"), str(clock_gates)] + [str(ROOT / name) for name in MACRO_MODELS]
modeled = set()
for source in sources:
    modeled.update(MODULE.findall(Path(source).read_text()))


def masters_of(source):
    counted = {}
    for master in INSTANCE.findall(source.read_text()):
        if master != "module":
            counted[master] = counted.get(master, 0) + 1
    return counted


masters = masters_of(netlist)
slice_masters = masters_of(slice_netlist) if slice_netlist else {}
unmodeled = sorted((set(masters) | set(slice_masters)) - modeled)
if unmodeled:
    cannot_run(f"no simulation model for {', '.join(unmodeled)}")


# CHAIN RULES
# The listing gives the chains that the flow meant to stitch, the trace those in the database.
def chain_rules(name, traced, listed, netlist, plan):
    misses = []
    counted = {}
    for row in listed.values():
        counted[row[2]] = counted.get(row[2], 0) + 1
    if plan is not None and counted != plan:
        misses.append(f"chains by clock {counted}, planned {plan}")
    if len(traced) != PORTS[name]:
        misses.append(f"{len(traced)} scan_in ports, expected {PORTS[name]}")
    for scan_in, chain in sorted(traced.items(), key=lambda item: bit_of(item[0])):
        bit = bit_of(scan_in)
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
    flops = 0
    for line in netlist.read_text().splitlines():
        if SCAN_FLOP.match(line):
            flops += 1
    chained = sum(chain["length"] for scan_in, chain in traced.items() if scan_in in listed)
    if chained != flops:
        misses.append(f"{flops} scan flops in the netlist, {chained} of them on the traced chains")
    return [f"{name}: {miss}" for miss in misses]


plan = {clock: int(count) for clock, count in (entry.split(":") for entry in arguments.plan.split())}
misses = chain_rules(level, traced, listed, netlist, plan)
if slice_netlist:
    misses += chain_rules("rseq_slice", slice_traced, slice_listed, slice_netlist, None)
for miss in misses:
    print(f"SCAN SHIFT FAIL: {miss}")


# CHAINS TO SHIFT
# Every chain flop is an SDFH, whose only output is QN, so the bit that leaves a chain is inverted once
# for each flop and each inverter on the way. A chain that breaks a rule is still shifted, with the
# length that the listing gives it, so the simulation shows what the break does.
def expected(chain, row, bit):
    whole = chain is not None and chain["end"] == f"scan_out[{bit}]"
    length = chain["length"] if whole else int(row[3])
    return length, chain["inversions"] if whole else 0


entries = []
for scan_in, chain in traced.items():
    bit = bit_of(scan_in)
    if scan_in in listed:
        length, inversions = expected(chain, listed[scan_in], bit)
        entries.append((bit, length, (length + inversions) % 2, listed[scan_in][2]))
        continue
    slice_name, slice_pin = (chain["blocks"][0] if chain["blocks"] else f"u_slice_{bit // 8}/scan_in[{bit % 8}]").split("/")
    if slice_pin not in slice_listed:
        print(f"SCAN SHIFT FAIL: {slice_name} has no chain from {slice_pin}")
        sys.exit(1)
    _, top_inversions = expected(chain, [None] * 3 + ["0"], bit)
    length, inversions = expected(slice_traced.get(slice_pin), slice_listed[slice_pin], bit_of(slice_pin))
    entries.append((bit, length, (length + inversions + top_inversions) % 2, f"{slice_name}/{slice_listed[slice_pin][2]}"))
entries.sort()
chain_flops = sum(entry[1] for entry in entries)
(out / "chains.txt").write_text("".join(f"{bit} {length} {inverting}\n" for bit, length, inverting, clock in entries))

# SIMULATION
defines = [f"-DSCAN_PORTS={PORTS[level]}"] + (["-DSCAN_LEVEL_TOP"] if level == "rseq_top" else [])
_, compile_seconds = run(["iverilog", "-g2012", "-s", "scan_shift_tb", *defines, "-o", str(out / "scan_shift.vvp"), *sources],
                         "compile.log")
output, seconds = run(["vvp", "-n", str(out / "scan_shift.vvp"), f"+chains={out / 'chains.txt'}", f"+seed={arguments.seed}"],
                      "simulation.log", timeout=5400)
print(output.strip())
for bit, length, inverting, clock in entries:
    print(f"scan_in[{bit}]: {length} flops on {clock}, {traced[f'scan_in[{bit}]']['lockups']} lockups, "
          f"{traced[f'scan_in[{bit}]']['inversions']} inverters")
copies = masters.get("rseq_slice", 0)
gates = {}
for gate in MODULE.findall(clock_gates.read_text()):
    placed = masters.get(gate, 0) + copies * slice_masters.get(gate, 0)
    if placed:
        gates[gate] = placed
print(f"clock gates simulated: {', '.join(f'{gate} {count}' for gate, count in sorted(gates.items()))}")
print(f"{level} ({database}): {len(entries)} chains, {chain_flops} flops, "
      f"compiled in {compile_seconds:.0f} s, simulated in {seconds:.0f} s, {time.time() - started:.0f} s in all")
lines = [line for line in output.strip().splitlines() if "$finish" not in line]
if misses:
    print(f"SCAN SHIFT FAIL: {len(misses)} chain rules broken")
faults = [line for line in lines if line.startswith("SCAN SHIFT FAIL")]
if faults and lines[-1] == "SCAN SHIFT PASS":
    print("SCAN SHIFT FAIL: the data shifted, but the simulation reported the faults above")
sys.exit(0 if lines and lines[-1] == "SCAN SHIFT PASS" and not faults and not misses else 1)
