# burzil-oht

burzil-oht is the ODU overhead terminator of a 1.6 Tb/s packet-optical switch. It taps the four 448 Gb/s fabric ports, places every byte of every 64-byte cell in its ODU frame, checks BIP-8 per frame and context, processes the PM overhead (BEI, BDI, STAT, trail trace), keeps per-context error counters and defects, and sends backward indications to the transmit framer. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as one slice partition, `oht_slice`, hardened once and placed four times, under a top level, `oht_top`, with 15 SRAM macros.

![Top level after routing (run 78)](doc/images/oht_top_final.png)

**Release 1.5 is run 78 at commit 883ddd0.** It carries four repairs of the event and defect path that release 1.4 (run 57, commit ec106ca) lacks, each with a testbench test that failed before its repair (specification, section 15.4, design review DR-35), and these changes to the RTL's assertions, the flow and the sign-off configuration:

- The event buffer's and the PM processor's assertions start at the first reset, so the gate-level runs from a random start state no longer stop on them before it (DR-65).
- Every read of a vertex's slews in the flow follows a timing update, so the tree stages' slew repairs see the sizes and clones of their previous round (DR-64).
- The slice's ECO stage puts repeaters on the clock port net on the routed database and routes them again, retrying on pins without access (DR-59).
- The top gives a slice one more clock buffer when its registers stand more than 25 ps before the register mean on the global route's parasitics, so that no slice ends more than 5 ps late and takes hold cells on its fabric bits (DR-58, DR-63).
- The ECO stage repairs setup and hold again, up to three rounds, while its own extracted wires leave either short, and gives a register still short of setup the SLVT flavour of its cell (DR-66, DR-67). The slice mends hold with a delay cell where 50 ps of setup are left.
- The top's port budgets count from its own mean clock arrival, without the lags of DR-39 (DR-60, DR-63).
- The slice's sign-off gives `cfg_we`, `cfg_addr` and `cfg_wdata` 0.67 ns, the budget of its constraints.
- `make signoff` runs the slice's sign-off beside the top's build, and the top's sign-off beside the own checks.

**Run 78**, `make signoff THREADS=14` from an empty build folder, is the layout of commit 883ddd0. It started at commit 35d95db and took the ECO stage's changes of commits eb3d9db and 883ddd0 before that stage ran, and every earlier stage was up to date by content at 883ddd0 (record `runs/r78_release_run.rst`). The slice is **SIGNOFF PASS** with 27 checks passed. The top is **SIGNOFF OPEN** with 27 checks passed, open only on its die area, which the pending list holds (DR-34). `make flat-timing` meets setup and hold at SS, TT and FF in every mode, and `make floorplan-final` passes with the slice at 48.4%. The run did not end: the machine stopped during the own checks' self-tests, so `make ir-levels` and the self-tests gave no result in it, and its `--record` file was lost.

Release 1.5 does not meet these:

- Clock-tree slew: `make flat-timing` finds 12 of 42,861 tree pins over 60 ps at SS, at worst 66.3 ps at the input of `clkclone_3` in each slice, 46.9 um from its BUFx24 driver on the root net of the slice's register tree. Release 1.4 had 4 pins at 63.1 ps.
- The slice holds 3,374 hold buffers against release 1.4's 2,876, and its clock power in the sign-off (4.25 against 3.85 mW) and its standard-cell power at full load (13.34 against 12.35 mW) are above release 1.4's as well.

The figures in the rest of this file are those of run 78 unless a row names another run. The RTL was frozen at commit 7c164b8, and the changes after it are listed in the specification, section 15.4.

The table compares release 1.4 (run 57) with release 1.5 (run 78). Cells exclude taps and fill, hold buffers are those that the flow names for them, and latency is the sign-off's mean register latency at SS.

| Figure | Slice 1.4 | Slice 1.5 | Top 1.4 | Top 1.5 |
|---|---|---|---|---|
| Cells | 32,473 | 33,207 | 16,446 | 14,194 |
| Cell area (um2) | 5,144.3 | 5,336.5 | 2,101.2 | 1,850.7 |
| Hold buffers | 2,876 (293.5 um2) | 3,374 (344.3 um2) | 2,450 (246.5 um2) | 476 (48.6 um2) |
| Mean clock latency at SS (ps) | 430.4 | 410.9 | 674.7 | 637.6 |
| Clock power, sign-off (mW) | 3.85 | 4.25 | 2.55 | 2.04 |
| Standard-cell power at full load, own check (mW) | 12.35 | 13.34 | 5.39 | 4.59 |
| Idle and quarter load, share of full (all levels) | 12.3%, 34.8% | 11.0%, 33.8% | | |
| Worst setup / hold in the sign-off (ps) | +5.8 / +5.0 | +4.2 / +5.0 | worst path into a register +28.7 / +4.9 | +34.0 / +0.5 |
| Static IR drop, sign-off | 0.47% | 0.47% | 0.85% | 0.88% |
| Die (um) | 114.48 x 116.64 | 114.48 x 116.64 | 524.016 x 167.94 | 524.016 x 167.94 |
| Utilisation | 46.9% | 48.4% | 27.5% outside the slices | 26.7% outside the slices |

## Targets and measured results

The table compares each target of the specification with the measured figure and the run that gave it. The figures come from run 78, `make signoff` at commit 883ddd0 from an empty build folder. The `runs/signoff.csv` that its `--record` wrote was lost with the build folder, so the file still holds run 69's sign-off figures. Every figure that includes SRAM power is an estimate, because the SRAMs count at the specification's fixed figures over typical-only views.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS in func, shift and mbist | 1.000 ns, 30 ps uncertainty, 5% OCV | slice +4.2 ps; top +34.0 ps from `u_trace.state[1]` to the received RAM's clock gate enable | sign-off, run 78 |
| Hold at FF, every mode | 8 ps uncertainty | slice +5.0 ps; top +0.5 ps | sign-off, run 78 |
| Latency, cell arrival to backward indication | at most 12 cycles | 6 cycles | bench, every run |
| ODU throughput, four ports at line rate | 1792 Gb/s | 1792 Gb/s | bench `+test=full` |
| SLVT share of cells | at most 25% per level | slice 4.64%, top 1.91% | `make floorplan-final`, run 78 |
| Slice outline and utilisation | near square, 48%, die at most 13,550 um2 | 114.48 x 116.64 um (13,353 um2), 48.4% (the floorplan check allows 49%, DR-51) | `make floorplan-final`, run 78 |
| Top outline and utilisation outside the slices | about 3:1, 55%, die at most 70,400 um2 | 524.016 x 167.94 um (3.12:1, 88,003 um2), 26.7% (open, DR-34) | run 78 |
| Keep-out, 10 x 10 um at each slice's south-east corner | no cells or wires | no cell, wire, pin or row in any of the five keep-outs | `make floorplan-final`, run 78 |
| Clock slew | 60 ps | at the register clock pins at TT: slice 46.9 ps, top 37.5 ps; at every tree pin: 12 of 42,861 pins over at SS, 66.3 ps at each slice's `clkclone_3/A` (fails) | sign-off; `make flat-timing`, run 78 |
| Slew of the cells' tables | 320 ps | within at both levels | sign-off `electrical`, run 78 |
| Full-load power (estimate) | | 74.12 mW at TT: 57.92 mW of standard cells and 16.20 mW of SRAMs; the sign-off gives 119.33 mW, which counts the fakeram views' own power tables | `make power-workloads`, sign-off `power`, run 78 |
| Idle standard-cell power | at most 15% of full load, no SRAM enabled | 11.0% (6.39 of 57.92 mW), no SRAM enabled in 2,000 cycles | `make power-workloads`, run 78 |
| Quarter-load standard-cell power | at most 40% of full load | 33.8% (19.57 of 57.92 mW) | `make power-workloads`, run 78 |
| Static IR drop at full load (estimate) | slice 0.8%, top 1.6%, together 3% at 1.25 x full load | sign-off: slice 0.47% VDD, top 0.88% VDD and 0.81% VSS; `make ir-levels` did not run in run 78; own, with every clock gate open: top 1.41% of its 1.6% | sign-off `ir`, `make ir-workloads`, `make ir-levels`, run 78 |
| Flat timing across both levels | setup and hold met at SS, TT and FF | met in every mode: setup +4.5 ps at SS, hold +0.5 ps at FF, +10.5 ps at TT and +19.2 ps at SS | `make flat-timing`, run 78 |
| Coverage of the RTL | 90% of lines and branches | 98.7% and 97.5% | sign-off `coverage` at the top, run 78 |
| Mutants caught | 26 of 30, 14 of 20 in control | top 28 of 30 and 18 of 20; slice 27 of 30 and 19 of 20 | sign-off `mutants`, run 78 |
| Gate-level runs | every run passes from every start | 24 of 24 at each level | sign-off `gatesim`, run 78 |
| DRC, LVS | no error | 0 violations at both levels (LVS traces metal to pins: the kit has no LVS deck) | sign-off, run 78 |

The die of the slice holds 5,336.5 um2 of standard cells and 829.3 um2 of macros over 12,858 um2 of core. The top holds the four slices in a row along the south edge and the two trace RAMs upright at its ends, flipped north to south so that their read data leave at the strip's height; its 1,850.7 um2 of cells and 7,125.1 um2 of macros take 26.7% of the die outside the slices. The 55% of the plan and the die-area goal cannot be met with routable RAMs (specification, section 11.2).

## Test

    make test

It runs, for both levels, `signoff run --only lock,design,bench,coverage` (the top with mutants), the testbench tests outside the sign-off's runs (`bist_defect`, `clear_report`, `bist_held_events`, `bist_event_flag`, `bist_trace_events`) on the RTL, each as a step of its own, the flow through global placement of `oht_slice` with its constraint, placement and grid checks, the top's synthesis, `signoff run --early` on the placed slice and on the top's netlist, and the floorplan and scan target check with its self-tests. The last line counts the steps that passed and failed.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs `signoff run` on each level with `--record` and then the project's own checks. It runs outside CI. At `THREADS=14` run 77 built the slice in 1 h 20 min and the top in 46 min, and the top's sign-off in run 78 took 25 min. The slice's sign-off runs beside the top's build, and the top's sign-off beside the own checks. The stages record `THREADS`, so a later `make` with another count routes again.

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
| Top utilisation and die | 26.7% outside the slices against 55% (run 78), and 88,003 um2 against the 70,400 um2 goal, which upright RAMs cannot reach (design review DR-34) |
| Clock-tree slew | 12 of 42,861 tree pins over 60 ps at SS, 66.3 ps at worst at the input of each slice's `clkclone_3`, 46.9 um from its BUFx24 driver, against release 1.4's 4 pins at 63.1 ps (run 78). The top's trace-unit nets of run 69 are within 60 ps. |
| Slice latency | 410.9 ps at SS against the 400 ps planned (run 78, DR-48) |
| Hold buffers | slice 3,374 against 2,180 planned and release 1.4's 2,876; top 476 against 1,150 planned (run 78, DR-53) |

The slice's hold buffers, clock power and standard-cell power above release 1.4's figures are not in the pending list. They are listed as misses of release 1.5 above.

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

The integration notes give the figures of the hand-off views of run 57, since `make handoff` was not run on runs 66, 69 and 78.

The project's own checks (`make fourstate`, `make scan-shift`, `make vt-share`, `make check-floorplan`, `make power-workloads`, `make ir-workloads`, `make ir-levels`, `make flat-timing`) each have a self-test that must fail on a bad case in `tests/cases/`. The sign-off checks are described in `doc/signoff.rst`.
