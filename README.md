# Cell resequencer

The cell resequencer is the block of a router fabric interface chip that sits between the four fabric planes and the four egress port groups.
Sources spray their 256-bit cells over the planes, so each flow arrives out of order.
The top level (`rseq_top`) queues the cells by egress port group in 16 two-port SRAMs, switches them through a 4x4 crossbar, and hands them to four resequencing slices (`rseq_slice`, one hardened partition placed four times), which release every source's cells in sequence on a valid/ready egress port.
The block is built in ASAP7 for 1.125 GHz (0.888 ns) at the slow corner, with 40 SRAM macros.

![rseq_slice routed: index macros at the west edge, sequencing logic in the western half, the payload banks with two datapath columns of 10 um in the eastern part, pins on the south edge](runs/rseq_slice_routed.png)

`rseq_slice` routed, after the ECO stage, from its merged GDS (`make rseq_slice-picture-routed`; the memories have no layout in the kit, so only their pins and the wires over them show). Layout on the RTL with packed state arrays (4516d6d) and 10 um datapath columns, with the hold session after the ECO (7b5b0c6) and the ECO's trim rounded to the nearest stage (0b7f1ed); run record `runs/2026-12-28-slice-rounded-trim.rst`.

## Targets and results

Figures marked as the flow's own come from its placement or global-route parasitics. The others come from `signoff run` or from the project's own checks on the routed database.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| `clk` period at SS, slice | 0.888 ns, WNS >= 0 | setup +12.8 ps, TNS 0; SIGNOFF PASS | whole `signoff run --record` of the layout of 0b7f1ed with this commit's bench, `build/signoff/rseq_slice-a0d` (`runs/2026-12-28-slice-rounded-trim.rst`); the slice rebuilt from the files of 0a9c9cd on a new machine gave the same figures, SIGNOFF PASS, `build/signoff/slice` (`runs/2026-12-29-new-machine-rebuild.rst`) |
| Hold, slice | >= 0 at every corner | +23.0 ps at SS, +17.9 ps at TT, +10.6 ps at FF, in functional mode | same run |
| `clk` period at SS, top | 0.888 ns, WNS >= 0 | not laid out on this commit's RTL (see `top_rebuild`); run 17 on the RTL before the three mends: SIGNOFF PASS in both modes, setup +0.7 ps, hold +7.9 ps | run 17, `build/signoff/top_run17`, b669a52 (`runs/2026-12-26-top-eco-round3.rst`) |
| Sustained throughput | >= 3,800 cells per 1,000 cycles | 3,996 (`FIGURE cells_per_kcycle`) | `tb/bench_at_size.py --sources 48` on the packed-array RTL, 4516d6d, and the slice's whole run `build/signoff/rseq_slice-a0d` |
| Latency, in-order cell | <= 13 cycles | 12 (`FIGURE latency_cycles`) | same run |
| Slice size | about 21,000 cells, `NUM_SOURCES` 48 to 96 | 30,763 after synthesis at 48 sources (5,275 flops), so `NUM_SOURCES` stays 48; 29,596 with unpacked state arrays, 25,170 before the timeout's stale flags, 22,844 before its ticks | `make rseq_slice-synth`, 4516d6d; 81c5147; 7c0bd7c; d156a81 |
| Top's own size | about 14,000 cells (plan 18,000) | 33,897 after synthesis with the VOQ macros and slices | `make rseq_top-synth`, 63624c9 |
| Slice shape | about 2:1 at 52% | 193.6 x 97.5 um (1.99:1), the core kept from the earlier layouts; 55.1% of the core after synthesis, 58.3% at global placement and 62% after placement, over 52% +- 5 (see `slice_utilization`) | floorplan stage and the slice's floorplan check on the global placement of 4516d6d |
| Slice outline | die area at most 18,900 um2 (the 52% outline) | 18,874 um2 (sign-off's goal item passes) | the slice's whole run `build/signoff/rseq_slice-a0d` |
| Slice pins | all on the spine-facing edge | 564 of 564 on the south edge (M5), from x 110.4 um east | `make rseq_slice-check-floorplan` on the slice placed at 7b32e6e |
| M6 over the slice | one third reserved | 33.2% in 9 bands, no strap in a band | same check |
| Top channels | at most 12 um | 11.95 um, spine 84.17 um, edge columns 10.02 and 20.04 um | `make rseq_top-check-floorplan` on the top placed on this commit's slice views (9ceb301) |
| Data transition | <= 140 ps | slice: none over (129.6 ps the worst, `_31416_/B2` at SS); top: not measured on this commit's RTL | the slice's whole run `build/signoff/rseq_slice-a0d` |
| Clock transition | <= 100 ps | slice: sign-off's clock items pass (register clock pins at most 39.8 ps at TT, port skew 22.9 ps at SS against 44.4 ps), but 2 of 6,279 clock pins are over 100 ps at SS, the inputs of two payload banks' clock buffers at 100.7 ps (see `clock_targets`); top: not measured on this commit's RTL | the slice's whole run `build/signoff/rseq_slice-a0d`; `make targets LEVEL_CHECK=rseq_slice` on the slice of 0b7f1ed |
| IR drop | < 3% a rail (slice 0.5%, top 2.5%) | slice 0.37% (both rails); top and the sum over both levels: not measured on this commit's RTL | the slice's whole run `build/signoff/rseq_slice-a0d` |
| SLVT share | <= 25% of cells | slice 4.1% of 41,607 cells; top not measured on this commit's RTL | `make targets LEVEL_CHECK=rseq_slice` on the slice of 0b7f1ed |
| Hold buffers | < 10% of cell area | slice 4.0% (3,103 buffers, 226.2 um2); top not measured on this commit's RTL, whose last rebuild before the mends had 9.0% after two ECO rounds (see `hold_buffers`) | same check |
| B0 changes | <= 3% of a level's instances | slice: 2,101 against 1,248 after four rounds that did not converge (see `b0_slice`); top: not made on this commit's A0 | `make rseq_slice-b0-disturbance` on the B0 of 490ba25 |
| B0 slice | SIGNOFF PASS with 10 ps hold uncertainty and 100 ps data transition | not signed off: its four rounds end at -386.9 ps of setup and 85 pins over 100 ps once routed, from detours of the incremental global route (see `b0_slice`) | `make rseq_slice-b0` at 490ba25 (`runs/2026-12-28-slice-b0-detours.rst`) |
| B0 top | SIGNOFF PASS with 10 ps hold uncertainty and 100 ps data transition | not made on this commit's A0 (see `b0_top`) | |
| Scan chains | <= 1,000 flops, 8 a slice, 15 + 1 at the top | slice 8 chains, the longest of 660 flops (5,275), by the floorplan check on the global placement of 4516d6d; the scan shift on the routed slice of 0b7f1ed shifted every chain and rejected its bad case; top: 16 chains, the longest of 764 flops, on the top placed on the views of 9ceb301 (not routed) | the slice's floorplan check; `make rseq_slice-scan-shift-final` on the slice of 0b7f1ed; `make rseq_top-check-floorplan` |
| Coverage | 90% of lines and branches | top 99.8% of lines and 99.7% of branches on 6172e80's RTL and bench; slice 99.7% and 99.5% | `signoff run --only coverage` (`build/signoff/ci`); the slice's whole run `build/signoff/rseq_slice-a0d` |
| Mutants | 85% of 30, 70% of 20 in control | top 30 of 30 and 20 of 20 on the packed-array RTL with the bench of 3aaef59; slice 28 of 30 and 20 of 20, with two survivors, #2 and #8, that no input within the interface's rules can kill (see `slice_mutants` and the verification note, Mutants) | `signoff run signoff/rseq_top.toml --only mutants -j 4` on a clone of 3aaef59's bench; the slice's whole run `build/signoff/rseq_slice-a0d` |

Every database of this commit's RTL was built on 2026-12-28 from an empty build folder; the routers' results depend on how their threads are scheduled, so a rebuild gives another database of the same quality, not the same one.
At this commit the slice's A0 is signed off: its whole run gives SIGNOFF PASS.
Its own target check still has two clock pins 0.7 ps over 100 ps (see `clock_targets`).
The top is not signed off on this RTL.
The open items are each in `signoff/pending` with their figures.

## Release 1.2

Release 1.2 is the commit that adds this section to the README, on the databases named below.
Those databases were lost with the machine on 2026-12-26; the release's commit (cf86b02) rebuilds them, not byte for byte.
Release 1.0 (f5c41da) had the slice signed off and the top's run 13 open; release 1.1 (834722d) added the top's A0, signed off at run 17.
Release 1.2 adds the release run of the top's A0, the top's B0 built, routed, counted and judged by its own configuration (not signed off), and the hand-off views of all four parts.

| Part | State | Run |
|---|---|---|
| `rseq_slice` A0 | signed off, SIGNOFF PASS, and `signoff run --release` passes | `build/signoff/slice_full_7` at 40af173; `--release` run `build/signoff/slice_release` on the same database |
| `rseq_slice` B0 | signed off, SIGNOFF PASS with 10 ps hold uncertainty and 100 ps data transition | `build/signoff/slice_b0_record` |
| `rseq_top` A0 | signed off, SIGNOFF PASS in both modes, and `signoff run --release` passes (30 passed) | run 17, `build/signoff/top_run17` (`--record`), b669a52; `--release` run `build/signoff/top_run17_release` with the configuration of 32ba81a |
| `rseq_top` B0 | not signed off: its whole run is SIGNOFF FAIL (28 passed; electrical with 131 pins over 100 ps at SS; frozen until the 42 moved cells were listed; no recorded run), see `b0_top` | run 17's second B0, 32ba81a, `build/signoff/top_b0_v2` |
| Hand-off views | A0 and B0 of both levels, the B0 top from its unsigned database, checked by `make handoff-check` (PASS, 48 files) | `make handoff-collect` in run 17's build |

Release 1.2 is on the RTL before the three mends of this commit; no release has been made on this commit's RTL.

## Open items

Each open item has its row in `signoff/pending`:

| Row | Open item |
|---|---|
| `top_rebuild` | the top is not laid out on this commit's RTL and slice |
| `slice_utilization` | the slice holds 58.3% at global placement and 62% after placement against 52% +- 5, since the die is held to 18,900 um2; the floorplan check prints it as open |
| `b0_slice` | the slice's B0 on this commit's A0 does not converge, since the incremental global route gives its reopened nets long detours |
| `b0_top` | the top's B0 has not been made on this commit's A0 |
| `hold_buffers`, `clock_targets`, `flat_timing` | the top's own targets and flat timing, not measured on this commit's RTL, and two clock pins of the slice 0.7 ps over 100 ps at SS |
| `b0_margins` | the B0 configuration cannot hold B0's margins; `make b0-sdc-check` stands in |
| `clean_signoff` | `make signoff` has not run to its end from a clean checkout, which takes longer than a session |
| `bench_sizes` | `make bench-sizes` passed at every size on the bench before the last change to the recheck sweep, which has run at 48 sources alone |
| `bench_time` | the bench's twelve runs take 41.9 s together, over the 40 s it is held to |
| `slice_mutants` | two surviving mutants of the slice, #2 and #8, which no input within the interface's rules can kill |
| `rseq_top_b0:electrical:slew/*`, `rseq_top_b0:record` | sign-off's items of the top's B0, which has not been made on this A0 |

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
| `make test` | the test command: bench, coverage and mutants, the unit benches, early constraint checks, the slice through global placement and the slice's floorplan check (what CI runs) |
| `make bench-unit` | the slice, top and egress unit benches under Verilator, and the bad case of the register port's reset edge |
| `make model` | both Murphi models and the reference model's self-test (outside CI) |
| `make xcheck` | four-state simulation of `rseq_top` from reset under Icarus, and its bad case |
| `make scan-shift` | shift through every scan chain of the slice placed to global placement (`SCAN_LEVEL=rseq_top` for the top), and its bad cases |
| `make bench-sizes` | the bench on scratch copies of the RTL with 48, 56, 64 and 96 sources |
| `make bench-stale` | the boundaries run on each stale-flag mutant in `tests/cases/mutant_*` that the phases at its end were written for, which must fail one of those phases (outside the test command, one Verilator build each) |
| `make bench-bad` | `reset_core` on each register-port case in `tests/cases/reg_ack_*`, which must fail on the bound of `reg_ack` in a core reset (outside the test command, since each case needs its own Verilator build) |
| `make rseq_slice-place`, `make rseq_top-place` | one level through placement; other stages: `-synth`, `-floorplan`, `-pdn`, `-place-global`, `-cts`, `-grt`, `-route`, `-eco`, `-final`, `-gds`, and `-picture-routed` for the routed picture |
| `make b0-count`, `make flat-sta`, `make flat-sta-bad` | the B0 violation count of a routed level against 3% of its instances, and flat timing of the top with the slices' netlists and SPEF, both modes at the slow and fast corners, with its bad case |
| `make targets LEVEL_CHECK=rseq_slice` | the targets that the command does not measure (SLVT share, hold-buffer area, clock transition, port-register insertion, the drop summed over both levels), and `make targets-bad` for its bad cases |
| `make rseq_slice-check-floorplan`, `make rseq_top-check-floorplan` | the floorplan check on a level's placed database, and `make check-floorplan-bad`, `make rseq_top-check-floorplan-bad` for the bad case of each level |
| `make rseq_slice-scan-shift-final`, `make rseq_top-scan-shift-final` | the scan shift and its bad cases on a level's routed `final.odb` |
| `make rseq_slice-b0`, `make rseq_slice-b0-views`, `make rseq_top-b0` | the B0 ECO of a level on a copy of its routed A0 database, and the B0 slice's views; `make rseq_slice-b0-disturbance` and `make rseq_top-b0-disturbance` count the cells that B0 added, resized or moved against 3% of A0's, and `make b0-sdc-check` holds the B0 constraints to 10 ps and 100 ps |
| `make signoff` | both levels and both B0 ECOs from a clean checkout, `signoff run` on A0 and B0 of each level, and every own check |
| `make handoff` | both revisions of both levels built from this checkout, then `make handoff-collect` |
| `make handoff-collect` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF and SDC by corner and mode) of A0 and B0 of each level in `build/handoff/<rev>/<level>/`, from the databases that `HANDOFF_SLICE_A0`, `HANDOFF_SLICE_B0`, `HANDOFF_TOP_A0` and `HANDOFF_TOP_B0` name (by default this build's), then `make handoff-check` |
| `make rseq_top-views-a0`, `make rseq_top-views-b0` | the top's own abstract and Liberty at the three corners, one OpenROAD session a corner, in `build/top_views/<rev>/` |
| `make handoff-check`, `make handoff-check-bad` | every hand-off file present and naming its level, each Liberty's corner and each SDC's revision, and the four bad cases that it must fail |

`build/` holds every generated file and is not committed.

## State of the work

The RTL was frozen at 86fba5a, and since then changes only for a failing test.
At this commit it carries four such mends, each with the test that failed before it: the owed credits after a one-cycle drop of `plane<p>_link_up`, the timeout, which skips a gap once the source's oldest stored or parked cell passes TIMEOUT.TICKS, a `reg_clk` register between the register reset's synchronizer and the register port (`runs/2026-12-27-three-rtl-mends.rst`), and a stale flag beside every held tick, so that an age past the timeout stays past it however long the cell is held (`runs/2026-12-28-slice-stale-flags.rst`).
The slice keeps the first check tick of each stored cell in its window index entry, and in its state array one oldest tick a source and, for each window position, the stale flag and the top bit of the cell's tick.
The state array's per-source values are packed arrays, so that synthesis keeps them as registers named by source and bit, as the rtl item needs.

The slice keeps the core of 192.564 x 96.39 um that the top was built around, which holds 55.1% of cells and macros after synthesis, over the plan's 52% (see `slice_utilization`).
Its datapath columns are 10 um wide, so that the sequencing logic fits west of the first payload bank, each column holds one data half of both banks, and the memories sit on the M4 track grid.
Its clock gates are split into copies beside their registers and balanced by buffer chains.
A soft placement blockage keeps cells out of the strip below the two middle payload banks, which carries the routes between the datapath columns and the western logic.
The ECO stage on the routed database trims the gated branches' delay chains by one stage per 30 ps late, rounded to the nearest, puts a repeater on each clock leaf whose register clock pins are over 62 ps at SS, speeds up any leaf whose port registers are then late, repairs with every unchanged cell locked, routes the whole block again along the kept global routes, and then moves the cells of the last setup paths, and the drivers of any data load over 130 ps, to SLVT.
A session after it puts a repeater on each data net whose load is still over 130 ps, and a delay cell in front of each register data pin under 5 ps of hold, and routes those nets alone.
The ECO's check of late port-register leaves measures from the port registers' own mean, while sign-off's port skew measures from the mean over every register, so that check misses a shift of all port registers together.

The top is not routed on this commit's RTL, so it is not signed off, and its figures in the table come from earlier RTL.
The last finished and signed-off top is run 17 of b669a52, on the RTL before the mends of the link-drop credit and of the register port's reset, so its netlist and GDS still have both defects.
Its global route may end with overflow only in a few gcells at the slices' pin edges, which its own check bounds, and its M5 keeps all its tracks.
Its flow is the one that took run 17 (b669a52) to SIGNOFF PASS, with the delay cell in its hold repair, clock nets split at 95 ps and four ECO rounds since (`runs/2026-12-27-slice-b0-four-rounds.rst`).
The B0 of each level is an ECO on that level's routed A0 database.
The slice's B0 on the signed-off A0 does not converge (see `b0_slice`), and the top's B0 waits for the top's A0.

The history of the layout, run by run, is in `runs/README.rst` and the records beside it.
