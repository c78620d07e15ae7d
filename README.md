# Cell resequencer

The cell resequencer is the block of a router fabric interface chip that sits between the four fabric planes and the four egress port groups.
Sources spray their 256-bit cells over the planes, so each flow arrives out of order.
The top level (`rseq_top`) queues the cells by egress port group in 16 two-port SRAMs, switches them through a 4x4 crossbar, and hands them to four resequencing slices (`rseq_slice`, one hardened partition placed four times), which release every source's cells in sequence on a valid/ready egress port.
The block is built in ASAP7 for 1.125 GHz (0.888 ns) at the slow corner, with 40 SRAM macros.

![rseq_slice after placement: payload macros west, index macros beside the logic, pins on the south edge](runs/rseq_slice_placed.png)

`rseq_slice` after detailed placement (run 5 in `runs/`). Neither level is routed yet.

## Targets and results

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| `clk` period at SS | 0.888 ns, WNS >= 0 | slice WNS -326.4 ps, TNS -398.9 ns after placement; top WNS +2.2 ps, TNS 0 after placement (ideal clocks) | slice run 5 (`runs/2026-12-23-slice-first-placement.rst`), RTL 9cb3235; top run 5 (`runs/2026-12-24-top-placement.rst`), RTL d9f261f |
| Sustained throughput | >= 3,800 cells per 1,000 cycles | 3,998 (`FIGURE cells_per_kcycle`) | `+test=workload` of the testbench, run under Verilator at 8d5bbbe |
| Latency, in-order cell | <= 13 cycles | 12 (`FIGURE latency_cycles`) | `+test=latency`, same commit |
| Slice size at `NUM_SOURCES` = 64 | about 21,000 cells | 22,591 after synthesis, 30,354 placed | slice run 5 |
| Top's own size | about 14,000 cells (plan 18,000) | 32,884 after synthesis (11,538 flops, 7,260 in the egress FIFOs), 49,586 placed | `make rseq_top-synth`, d9f261f; top run 5 |
| Slice shape | about 2:1 at 52% | 194.8 x 98.0 um (1.99:1), 57% after placement | slice run 5 |
| Slice pins | all on the spine-facing edge | 564 of 564 on the south edge (M5) | floorplan check, slice run 5 |
| M6 over the slice | one third reserved | 33.1% in 9 bands, no strap in a band | floorplan check, slice run 5 |
| Top channels | at most 12 um | 11.99 um (floorplan only) | `make rseq_top-pdn`, 8d5bbbe |
| Data transition | <= 140 ps | no violator after placement (slice); 374 pins up to 377 ps at the top | slice run 5; top run 5 |
| SLVT share | <= 25% | 0% (96.6% LVT) in the slice, 28 cells at the top | slice run 5; top run 5 |
| Scan chains | <= 1,000 flops, 8 a slice, 15 + 1 at the top | slice 8 chains, longest 566; top 15 of about 758 and 1 of 79 in a trial placement | slice run 5 |
| Hold buffers | under 10% of cell area | 1,608 buffers, 118 um2 (2.5%), on estimates | slice run 6 (`runs/2026-12-24-slice-clock-tree.rst`), flow a39bdc0 |
| Slice routing | no overflow, routed clean | 1,355 overflow after global route, detailed route stops (DRT-0255) | slice run 7 (`runs/2026-12-24-slice-first-route.rst`), flow a39bdc0 |
| IR drop, clock slew, B0 | see the requirements | not measured: the slice has no routed database | |


The design is not signed off.
Every open item stands in `signoff/pending` with its figure.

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
| `make xcheck` | four-state simulation of `rseq_top` from reset under Icarus, and its bad case |
| `make scan-shift` | shift through every scan chain of the slice placed to global placement (`SCAN_LEVEL=rseq_top` for the top), and its bad cases |
| `make bench-sizes` | the bench on scratch copies of the RTL with 48, 56 and 96 sources |
| `make rseq_slice-place`, `make rseq_top-place` | one level through placement; other stages: `-synth`, `-floorplan`, `-pdn`, `-cts`, `-route`, `-final` |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each |
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |

`build/` holds every generated file and is not committed.

## State of the work

RTL freeze is not declared.
The slice places on its floorplan at 0.888 ns but misses setup by 326 ps, in the one-cycle `expected` update and the pick, and the top places at 0.888 ns with ideal clocks on views of a slice with a clock tree, but with 374 transition violators on nets that cross the slices from the edge columns.
The placed picture shows the slice's logic packed beside the pin cluster, far from the western payload bank, so the next step is the slice floorplan, then the RTL of the pick and update paths (`runs/`).
The slice's clock tree is built and its hold repaired, but it does not route on this floorplan: global route overflows in the band under the payload macros, and detailed route stops on the macro pins.
The first whole `signoff run` of the slice was made on its database after global route and fill, with no signal wire, so every timing, power and drop check stops at extraction (`runs/2026-12-24-slice-first-route.rst`).
The top's later stages and the B0 ECO are not built yet.
The top has a first clock tree (`runs/2026-12-24-top-clock-tree.rst`), which misses setup by 314 ps at the egress clock gates. Routing, GDS and the B0 ECO are not built yet, so no `signoff run` of a whole level has been made.
The test command runs in about half an hour on 15 cores, over the 20 minutes aimed at, mostly in the mutant check.
