# burzil-oht

burzil-oht is the ODU overhead terminator of a 1.6 Tb/s packet-optical switch. It taps the four 448 Gb/s fabric ports, places every byte of every 64-byte cell in its ODU frame, checks BIP-8 per frame and context, processes the PM overhead (BEI, BDI, STAT, trail trace), keeps per-context error counters and defects, and sends backward indications to the transmit framer. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as one slice partition, `oht_slice`, hardened once and placed four times, under a top level, `oht_top`, with 15 SRAM macros.

![Top level after routing (run 69)](doc/images/oht_top_final.png)

**The head is not a release. Release 1.4 (run 57, commit ec106ca) is the last release.** The head carries four repairs of the event and defect path, each with a testbench test that failed before its repair (specification, section 15.4, design review DR-35), and changes to the flow and the sign-off configuration:

- Every read of a vertex's slews in the flow follows a timing update, so the tree stages' slew repairs see the sizes and clones of their previous round (DR-64).
- The slice's ECO stage puts repeaters on the clock port net on the routed database and routes them again, retrying on pins without access (DR-59).
- The top gives a slice one more clock buffer when its registers stand more than 12.5 ps before the register mean on the global route's parasitics (DR-58).
- The top's port budgets count from its own mean clock arrival, without the lags of DR-39 (DR-60, DR-63).
- The slice's sign-off gives `cfg_we`, `cfg_addr` and `cfg_wdata` 0.67 ns, the budget of its constraints.
- `make signoff` runs the slice's sign-off beside the top's build, and the top's sign-off beside the own checks.

**Run 69**, `make signoff THREADS=8` at commit 03a7862 in a fresh clone with an empty build folder, carries all of this (record `runs/r69_release_run.rst`). The slice is **SIGNOFF PASS** with 27 checks passed, at 48.5% utilisation, and `make floorplan-final` passes on it. The top is **SIGNOFF FAIL** on two checks, so run 69 is not a release:

- `slack`: hold at FF misses by 0.045 ps in every mode on one scan link into `u_trace.tim_defect[74]`, which the ECO stage repaired to its margin before routing the changed nets again (DR-66).
- `gatesim`: every test on the synthesised netlist fails from the third random start on an assertion of slice 3's event buffer, because the top's reset pipeline in front of each slice has no reset and a slice can leave its first cycles out of reset with random registers (DR-65). The final netlist passes from every start.

Of the project's own checks, `make flat-timing` fails. Setup at SS misses by up to 56.7 ps on 259 endpoints in the func and mbist modes, hold at FF misses by less than 0.1 ps on the path of DR-66, and 28 of 43,841 clock-tree pins exceed 60 ps at SS, at worst 73.2 ps at the top's `clkbuf_leaf_25_u_trace.clk_tim/A`, where release 1.4 had 4 pins at 63.1 ps. Every failing setup endpoint is a fabric bit of slice 0 or 1 on which a hold cell of the top stands in series with one or two of the slice's, and the slow tree pins lie on two long trace-unit nets of the top and one net of the slice's tree (record of run 69, section 2). The other own checks pass: power, IR drop per workload and per level, floorplan (the slice at 48.5%), four-state reset, scan shift and the self-tests.

The slice's tree no longer carries the clones of run 66, but four of its figures stay above release 1.4's: 3,284 hold buffers against 2,876, 430.8 ps of mean clock latency at SS against 430.4 ps, 4.44 mW of clock power in the sign-off against 3.85 mW, and 13.45 mW of standard-cell power at full load against 12.35 mW (DR-64). At the top the mean latency (705.2 against 674.7 ps), the clock power (2.63 against 2.55 mW) and the standard-cell power (5.42 against 5.39 mW) are above release 1.4's as well.

The figures in the rest of this file are those of run 69 at commit 03a7862 unless a row names another run. The RTL was frozen at commit 7c164b8, and the changes after it are listed in the specification, section 15.4.

The table compares release 1.4 (run 57) with run 69. Cells exclude taps and fill, hold buffers are those that the flow names for them, and latency is the sign-off's mean register latency at SS.

| Figure | Slice 1.4 | Slice, run 69 | Top 1.4 | Top, run 69 |
|---|---|---|---|---|
| Cells | 32,473 | 33,659 | 16,446 | 15,915 |
| Cell area (um2) | 5,144.3 | 5,343.6 | 2,101.2 | 1,997.7 |
| Hold buffers | 2,876 (293.5 um2) | 3,284 (335.2 um2) | 2,450 (246.5 um2) | 1,994 (175.8 um2) |
| Mean clock latency at SS (ps) | 430.4 | 430.8 | 674.7 | 705.2 |
| Clock power, sign-off (mW) | 3.85 | 4.44 | 2.55 | 2.63 |
| Standard-cell power at full load, own check (mW) | 12.35 | 13.45 | 5.39 | 5.42 |
| Idle and quarter load, share of full (all levels) | 12.3%, 34.8% | 11.8%, 34.4% | | |
| Worst setup / hold in the sign-off (ps) | +5.8 / +5.0 | +8.3 / +0.05 | worst path into a register +28.7 / +4.9 | worst path into a register +8.2 / -0.045 (fails) |
| Static IR drop, sign-off | 0.47% | 0.47% | 0.85% | 0.89% |
| Die (um) | 114.48 x 116.64 | 114.48 x 116.64 | 524.016 x 167.94 | 524.016 x 167.94 |
| Utilisation | 46.9% | 48.5% | 27.5% outside the slices | 27.1% outside the slices |

## Targets and measured results

The table compares each target of the specification with the measured figure and the run that gave it. The figures come from run 69, `make signoff` at commit 03a7862 from an empty build folder; the sign-off's figures are recorded in `runs/signoff.csv`. Every figure that includes SRAM power is an estimate, because the SRAMs count at the specification's fixed figures over typical-only views.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS in func, shift and mbist | 1.000 ns, 30 ps uncertainty, 5% OCV | slice +8.3 ps; top: no endpoint fails, worst path into a register +8.2 ps from `u_apb.core_wdata[4]` to `u_trace.access_code[34]` (the sign-off's 0.0 ps is a scan lockup latch that borrows) | sign-off, run 69 |
| Hold at FF, every mode | 8 ps uncertainty | slice +0.05 ps; top -0.045 ps on one scan link, open (DR-66) | sign-off, run 69 |
| Latency, cell arrival to backward indication | at most 12 cycles | 6 cycles | bench, every run |
| ODU throughput, four ports at line rate | 1792 Gb/s | 1792 Gb/s | bench `+test=full` |
| SLVT share of cells | at most 25% per level | slice 4.22%, top 1.90% | `make floorplan-final`, run 69 |
| Slice outline and utilisation | near square, 48%, die at most 13,550 um2 | 114.48 x 116.64 um (13,353 um2), 48.5% (the floorplan check allows 49%, DR-51) | `make floorplan-final`, run 69 |
| Top outline and utilisation outside the slices | about 3:1, 55%, die at most 70,400 um2 | 524.016 x 167.94 um (3.12:1, 88,003 um2), 27.1% (open, DR-34) | run 69 |
| Keep-out, 10 x 10 um at each slice's south-east corner | no cells or wires | no cell, wire, pin or row in any of the five keep-outs | `make floorplan-final`, run 69 |
| Clock slew | 60 ps | at the register clock pins at TT: slice 36.6 ps, top 36.1 ps; at every tree pin: 28 of 43,841 pins over at SS, 73.2 ps at `clkbuf_leaf_25_u_trace.clk_tim/A` (fails) | sign-off; `make flat-timing`, run 69 |
| Slew of the cells' tables | 320 ps | within at both levels | sign-off `electrical`, run 69 |
| Full-load power (estimate) | | 75.38 mW at TT: 59.18 mW of standard cells and 16.20 mW of SRAMs; the sign-off gives 120.53 mW, which counts the fakeram views' own power tables | `make power-workloads`, sign-off `power`, run 69 |
| Idle standard-cell power | at most 15% of full load, no SRAM enabled | 11.8% (6.96 of 59.18 mW), no SRAM enabled in 2,000 cycles | `make power-workloads`, run 69 |
| Quarter-load standard-cell power | at most 40% of full load | 34.4% (20.34 of 59.18 mW) | `make power-workloads`, run 69 |
| Static IR drop at full load (estimate) | slice 0.8%, top 1.6%, together 3% at 1.25 x full load | sign-off: slice 0.47% VDD and 0.45% VSS, top 0.89% and 0.81%, together 1.70% and 1.58% at 1.25 x full load; own, with every clock gate open: top 1.53% of its 1.6%, together 2.22% at 1.25 times | sign-off `ir`, `make ir-workloads`, `make ir-levels`, run 69 |
| Flat timing across both levels | setup and hold met at SS, TT and FF | fails: setup at SS misses by up to 56.7 ps on 259 fabric bits in func and mbist (DR-63); at TT and FF setup is met, hold +8.0 ps at SS and +6.2 ps at TT, and at FF the one scan link of DR-66 misses by less than 0.1 ps | `make flat-timing`, run 69 |
| Coverage of the RTL | 90% of lines and branches | 98.7% and 97.5% | sign-off `coverage` at the top, run 69 |
| Mutants caught | 26 of 30, 14 of 20 in control | top 28 of 30 and 18 of 20; slice 26 of 30 and 19 of 20 | sign-off `mutants`, run 69 |
| Gate-level runs | every run passes from every start | slice 24 of 24; top 12 of 24, the synthesised netlist fails from the third random start (open, DR-65) | sign-off `gatesim`, run 69 |
| DRC, LVS | no error | 0 violations at both levels (LVS traces metal to pins: the kit has no LVS deck) | sign-off, run 69 |

The die of the slice holds 5,343.6 um2 of standard cells and 829.3 um2 of macros over 12,858 um2 of core. The top holds the four slices in a row along the south edge and the two trace RAMs upright at its ends, flipped north to south so that their read data leave at the strip's height; its 1,997.7 um2 of cells and 7,125.1 um2 of macros take 27.1% of the die outside the slices. The 55% of the plan and the die-area goal cannot be met with routable RAMs (specification, section 11.2).

## Test

    make test

It runs, for both levels, `signoff run --only lock,design,bench,coverage` (the top with mutants), the testbench tests outside the sign-off's runs (`bist_defect`, `clear_report`, `bist_held_events`, `bist_event_flag`, `bist_trace_events`) on the RTL, each as a step of its own, the flow through global placement of `oht_slice` with its constraint, placement and grid checks, the top's synthesis, `signoff run --early` on the placed slice and on the top's netlist, and the floorplan and scan target check with its self-tests. The last line counts the steps that passed and failed.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs `signoff run` on each level with `--record` and then the project's own checks. It runs outside CI. At `THREADS=8` run 69 took 5 h 52 min, of which the slice's build took 2 h 9 min and the top's 2 h 21 min. The slice's sign-off runs beside the top's build, and the top's sign-off beside the own checks. The stages record `THREADS`, so a later `make` with another count routes again.

## Tools

The project needs these installed tools and reads the ASAP7 platform where it lies (`/opt/orfs/flow/platforms/asap7`):

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off: only SIGNOFF PASS is signed off |
| Yosys with `read_slang` | synthesis |
| OpenROAD, OpenSTA | floorplan to GDS, timing, power and IR drop |
| Verilator | testbench, gate-level activity, scan shift simulation |
| Icarus Verilog | four-state reset simulation |
| KLayout | GDS streaming and layout pictures |
| rumur | the Murphi models (`make model`, outside CI) |

## Make targets

| Target | What it builds or checks |
|---|---|
| `make slice-views`, `make top-final` | each level to GDS stage by stage under `build/`, the slice with its hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make signoff` | both levels to GDS, `signoff run` at each level and the project's own checks below, with every failure listed at the end |
| `make handoff` | the hand-off set of both levels under `build/handoff/`: database, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and an SDC for each mode and corner (run it with the THREADS of the build, since the routing stamps record it) |
| `make ci-flow` | the slice through global placement with its checks |
| `make check-floorplan` | floorplan and scan targets of the placed slice |
| `make floorplan-final`, `make scan-final` | floorplan, keep-out, SLVT and scan checks on the final layouts and netlists |
| `make power-workloads` | power of the `full`, `quarter` and `idle` runs over the testbench's windows on the final netlists, and of the full load with every clock gate open; idle and quarter against full load, and no SRAM enabled in idle |
| `make ir-workloads` | static IR drop of each level at each workload and with every clock gate open, against each level's share |
| `make ir-levels` | the two levels' static drops added per rail at 1.25 times the power, from the sign-off and from each workload |
| `make flat-timing` | setup and hold across both levels at SS, TT and FF, and the slew at every pin of the clock tree, in every mode |
| `make fourstate` | four-state reset simulation of `oht_top` in Icarus |
| `make bench-extra` | the testbench tests that the sign-off's twelve runs leave out (`BENCH_TESTS`), on the RTL in Verilator, with the bench built once |
| `make bench-build`, `make bench-test BENCH_TEST=name` | the same bench built, and one of its tests run and judged |
| `make bench-bist-defect` | the bench built and `bist_defect` run |
| `make pictures` | the layout pictures in `doc/images/` from the final DEFs |
| `make model` | the two Murphi models |
| `make test` | the landing tests above |

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/`, `mem/` (SRAM wrappers), `slice/`, `top/` |
| `model/` | reference model, macro models, Murphi models |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC by level, with scan ports apart |
| `flow/` | Yosys and OpenROAD scripts and make rules |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification, interface, design review, integration notes, sign-off checks |
| `runs/` | run table, run records and the sign-off figures (`signoff.csv`) |
| `scripts/` | the project's own checks |
| `tests/cases/` | inputs that the project's checks are seen to fail on |

## Open items

The items below stand in the sign-off's pending list, `signoff/pending`, with their figures and causes where a check fails on them, or are targets of the plan that the builds did not reach.

| Item | State |
|---|---|
| Top utilisation and die | 27.1% outside the slices against 55% (run 69), and 88,003 um2 against the 70,400 um2 goal, which upright RAMs cannot reach (design review DR-34) |
| Clock-tree slew | 28 of 43,841 tree pins over 60 ps at SS, 73.2 ps at worst at the top's `clkbuf_leaf_25_u_trace.clk_tim/A`, against release 1.4's 4 pins at 63.1 ps, on two trace-unit nets of the top that lost their repeaters and one net of the slice's tree (run 69). The slice's tree stage now reads current slews (DR-64), and the ECO stage's repeaters took the slice's root buffer input from 69.1 to 27.2 ps at SS (DR-59). |
| Flat setup at SS | up to 56.7 ps short on 259 fabric bits of slices 0 and 1 in the func and mbist modes, each with hold cells of the top and of the slice in series (run 69, DR-63) |
| Slice latency | 430.8 ps at SS against the 400 ps planned (run 69, DR-48) |
| Hold buffers | slice 3,284 and top 1,994 against 2,180 and 1,150 planned (run 69, DR-53) |

The top's two sign-off failures of run 69, hold on one scan link (DR-66) and the gate-level runs from the third random start (DR-65), are not in the pending list: they are faults to repair. The slice's hold buffers, latency, clock power and standard-cell power above release 1.4's figures are not in it either.

The testbench tests `bist_defect`, `clear_report`, `bist_held_events`, `bist_event_flag` and `bist_trace_events` are not among the sign-off's bench runs, which are at most twelve. `make test` builds the bench once with the sign-off's Verilator options and runs each of them on the RTL (`make bench-build`, `make bench-test`). The stage stamps hash each input's path with its content, so `make` reuses a build folder only when it is named as it was built: runs 43, 49 and 50 set `BUILD_DIR` to the folder's own path.

These five tests have known weaknesses:

- Each runs at seed 1 in `make test`, with one start and one context at a time. `bist_trace_events` also passed at seeds 2 to 4 when it was written.
- None of them is among the sign-off's bench runs, so the sign-off's mutants and coverage do not count them. The trace unit's queue flush and the merge's trace-unit drop during BIST are reached only by `bist_trace_events`, and their mutants would probably survive the sign-off's draw.
- `bist_event_flag` tries one ready time, and it and `bist_trace_events` exempt the first two words after ready returns without proving that both were in the merge's output and skid registers when BIST started. `bist_trace_events` proves it for the first word only, and no test reaches a trace-unit word that is itself in those registers at BIST.
- The initialisation case of `clear_report` covers slice 0 only.
- Without the repair, `bist_trace_events` fails in the scoreboard before its own check, so that check has not been seen to fail.
- The `mbist` run's scoreboard accepts an event with no bit 5 for a context that had a bit-5 cause before BIST, which is looser than an exact prediction.

A dTIM change to 0 that waits when BIST starts is dropped like any other trace-unit event, although BIST leaves dTIM at 0 as well. The integration notes, section 8.2, tell software that follows the event port when to clear its image of dTIM. The BDI that dTIM drives stays as it was through BIST and falls when the trace unit initialises after it, so the bench reads a BDI change up to 20,517 cycles after the BIST_CTRL write. The specification gives no bound for it.

The top is timed on the slices' views, which keep one value for each check and lose the 5% spread on the slice's own tree and paths. They read setup at the slices' inputs 17 to 122 ps more optimistic than flat timing at SS (runs 55 and 57), and the top's own register mean lies 16 to 28 ps before the whole design's (runs 57, 58 and 60). The top's port budgets count from its own mean, where its sign-off holds them, and flat timing at every corner and mode judges the paths across the two levels (DR-60).

The integration notes give the figures of the hand-off views of run 57, since `make handoff` was not run on runs 66 and 69.

The project's own checks (`make fourstate`, `make scan-shift`, `make vt-share`, `make check-floorplan`, `make power-workloads`, `make ir-workloads`, `make ir-levels`, `make flat-timing`) each have a self-test that must fail on a bad case in `tests/cases/`. The sign-off checks are described in `doc/signoff.rst`.
