# Cell resequencer

The cell resequencer is the block of a router fabric interface chip that sits between the four fabric planes and the four egress port groups.
Sources spray their 256-bit cells over the planes, so each flow arrives out of order.
The top level (`rseq_top`) queues the cells by egress port group in 16 two-port SRAMs, switches them through a 4x4 crossbar, and hands them to four resequencing slices (`rseq_slice`, one hardened partition placed four times), which release every source's cells in sequence on a valid/ready egress port.
The block is built in ASAP7 for 1.125 GHz (0.888 ns) at the slow corner, with 40 SRAM macros.

![rseq_slice after placement: index macros at the west edge, sequencing logic in the western half, payload banks in the eastern half above the pins on the south edge](runs/rseq_slice_placed.png)

`rseq_slice` after detailed placement at 48 sources on the east-bank floorplan, at 4b53a22 (`runs/2026-12-24-slice-48-sources-east-banks.rst`). The strip in front of the index macros is kept free of cells for pin access. Neither level is routed yet.

## Targets and results

Figures before routing are the flow's own (placement or global-route parasitics). None of them is a sign-off figure.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| `clk` period at SS, slice | 0.888 ns, WNS >= 0 (placement target -44 ps) | placed WNS -15.3 ps, TNS -17.1 ps, +10.3 ps after the tree (4b53a22); the 483dd83 run read +5.3 ps, TNS 0 after global route and repair | east-bank runs at 4b53a22 and 483dd83 (`runs/2026-12-24-slice-48-sources-east-banks.rst`) |
| `clk` period at SS, top | 0.888 ns, WNS >= 0 (placement target -44 ps) | placed WNS +3.4 ps, TNS 0 with ideal clocks; -314.0 ps after its first clock tree | top runs 6 and 4 of the tree (`runs/2026-12-24-top-placement.rst`, `runs/2026-12-24-top-clock-tree.rst`), flow 98ee401 and 62ac739 |
| Hold at FF, slice | >= 0 | +1.8 ps after global route and repair | east-bank run at 483dd83 |
| Sustained throughput | >= 3,800 cells per 1,000 cycles | 3,996 (`FIGURE cells_per_kcycle`) | `signoff run --only bench`, 43ac0e5 |
| Latency, in-order cell | <= 13 cycles | 12 (`FIGURE latency_cycles`) | same run |
| Slice size | about 21,000 cells, `NUM_SOURCES` 48 to 96 | 22,803 after synthesis at 48 sources (24,633 at 56, 26,540 at 64), so `NUM_SOURCES` is 48 | `make rseq_slice-synth`, 8661fc6 and 43ac0e5 |
| Top's own size | about 14,000 cells (plan 18,000) | 32,884 after synthesis (11,538 flops, 7,260 in the egress FIFOs) | `make rseq_top-synth`, d9f261f |
| Slice shape | about 2:1 at 52% | 194.8 x 98.0 um (1.99:1), 52.3% at the floorplan, 55% placed | floorplan check, east-bank run |
| Slice pins | all on the spine-facing edge | 564 of 564 on the south edge (M5), from x 110 um east | floorplan check, east-bank run |
| M6 over the slice | one third reserved | 33.1% in 9 bands, no strap in a band | floorplan check, east-bank run |
| Top channels | at most 12 um | 11.99 um | `make rseq_top-pdn`, 8d5bbbe |
| Data transition | <= 140 ps | slice: 14 pins over, up to 208 ps, 5 of them clock buffer inputs behind the input register's gate at up to 152 ps, after global route; top: 88 pins after placement | east-bank run; top run 6 |
| Scan chains | <= 1,000 flops, 8 a slice, 15 + 1 at the top | slice 8 chains of 520 flops; top 15 of 756 to 764 and 1 of 79; every chain shifts and meets the chain rules | `make scan-shift` at both levels, 93f38fe |
| Coverage | 90% of lines and branches | top 99.8% of lines and 99.7% of branches, slice 99.7% and 99.5% | `signoff run --only coverage`, 7599f7b |
| Routing, GDS, IR drop, clock slew, B0 | see the requirements | not measured: no level has a routed database | |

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
| `make rseq_slice-place`, `make rseq_top-place` | one level through placement; other stages: `-synth`, `-floorplan`, `-pdn`, `-place-global`, `-cts`, `-grt`, `-route`, `-final`, `-gds` |
| `make b0-count`, `make flat-sta` | the B0 violation count of a routed level against 3% of its instances, and flat timing of the top with the slices' netlists and SPEF, both modes |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each |
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |

`build/` holds every generated file and is not committed.

## State of the work

RTL freeze is not declared.

Both levels place on their floorplans at 0.888 ns within the placement target.
The slice's pick, update and check paths were restructured (`runs/2026-12-24-slice-timing-restructure.rst`), `NUM_SOURCES` was set to 48, and the payload banks moved to the eastern half above the pins, where the slice routes globally with no overflow.
The top places with WNS +3.4 ps on views of a slice with a clock tree, but its first clock tree misses setup by 314 ps at the egress clock gates, whose enables come from `egress<e>_ready` with no register.

The slice's clock tree and global route are built, and its detailed route is the open step: it stopped on the index macros' pins on both floorplans, and the east-bank floorplan now keeps a strip in front of them free of cells. A run with the strip (4b53a22) placed at -15.3 ps and read +10.3 ps after the tree, but read -121.2 ps before repair at global route, and we stopped it after 16 minutes of setup repair with no progress line, so no level has a routed database yet.
The first whole `signoff run` of the slice was made on an earlier, unrouted database, so every timing, power and drop check stopped at extraction (`runs/2026-12-24-slice-first-route.rst`).
The top's routing, the GDS of either level, flat timing, the B0 count and the hand-off views are not built yet.

The project's own checks that have run: the Murphi models (`make model`), the four-state check (`make xcheck`), the scan shift through every chain of the slice and of the top (`make scan-shift`, with `SCAN_LEVEL=rseq_top` for the top), and the floorplan check in CI.
Flat timing (`make flat-sta`) and the B0 count (`make b0-count`) need routed databases and have not run on one.
The test command runs in about 14 minutes on 15 cores.
