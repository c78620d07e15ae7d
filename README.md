# Cell resequencer

The cell resequencer is the block of a router fabric interface chip that sits between the four fabric planes and the four egress port groups.
Sources spray their 256-bit cells over the planes, so each flow arrives out of order.
The top level (`rseq_top`) queues the cells by egress port group in 16 two-port SRAMs, switches them through a 4x4 crossbar, and hands them to four resequencing slices (`rseq_slice`, one hardened partition placed four times), which release every source's cells in sequence on a valid/ready egress port.
The block is built in ASAP7 for 1.125 GHz (0.888 ns) at the slow corner, with 40 SRAM macros.

LAYOUT_PICTURE

## Targets and results

TARGETS_TABLE

The design is not signed off.
Every open item stands in `signoff/pending` or `tb/pending` with its figure.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL: `top/`, `slice/`, `common/` (wrappers of cells and memories), `macros/` (behavioural models of the platform SRAMs with their LEF pin names) |
| `tb/` | the self-checking top-level testbench and unit benches |
| `model/` | Murphi models of the protocol and of the slice pipeline, and the Python reference model |
| `flow/` | Yosys and OpenROAD stages, Python on OpenDB for floorplan, pins and scan, and the SDC by level and mode |
| `signoff/` | sign-off configurations; the `*.limits.toml` files are the specification's limits |
| `doc/` | the specification, interface, pipeline, integration notes, design review and models |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | inputs of the project's own checks (`cases/`) |

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
`make model` also needs the Debian package `rumur`.
Only a `signoff run` that ends in SIGNOFF PASS is a sign-off.

## Commands

| command | what it does |
|---|---|
| `make test` | the test command: bench, mutants, early constraint checks, the slice through global placement and the floorplan check (what CI runs) |
| `make model` | both Murphi models and the reference model's self-test (outside CI) |
| `make rseq_slice-place`, `make rseq_top-place` | one level through placement; other stages: `-synth`, `-floorplan`, `-pdn`, `-cts`, `-route`, `-final` |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each |
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |

`build/` holds every generated file and is not committed.
