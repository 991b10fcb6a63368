# burzil-oht

burzil-oht is the ODU overhead terminator of a 1.6 Tb/s packet-optical switch. It taps the four 448 Gb/s fabric ports, places every byte of every 64-byte cell in its ODU frame, checks BIP-8 per frame and context, processes the PM overhead (BEI, BDI, STAT, trail trace), keeps per-context error counters and defects, and sends backward indications to the transmit framer. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as one slice partition, `oht_slice`, hardened once and placed four times, under a top level, `oht_top`, with 15 SRAM macros.

![Top level after routing (run 80)](doc/images/oht_top_final.png)

**Release 1.5 is run 80 at commit a4a58ad.** It carries four repairs of the event and defect path that release 1.4 (run 57, commit ec106ca) lacks, each with a testbench test that failed before its repair (specification, section 15.4, design review DR-35), and these changes to the RTL's assertions, the flow and the sign-off configuration:

- The event buffer's and the PM processor's assertions start at the first reset, so the gate-level runs from a random start state no longer stop on them before it (DR-65).
- Every read of a vertex's slews in the flow follows a timing update, so the tree stages' slew repairs see the sizes and clones of their previous round (DR-64).
- The slice's ECO stage puts repeaters on the clock port net on the routed database and routes them again, retrying on pins without access (DR-59).
- In the same session at both levels, a clock-tree pin over 55 ps at SS on the routed wires has its driver upsized or, at the largest size, its buffer moved halfway to the driver and upsized (DR-68).
- The top gives a slice one more clock buffer when its registers stand more than 25 ps before the register mean on the global route's parasitics, so that no slice ends more than 5 ps late and takes hold cells on its fabric bits (DR-58, DR-63).
- The ECO stage repairs setup and hold again, up to three rounds, while its own extracted wires leave either short, and gives a register still short of setup the SLVT flavour of its cell (DR-66, DR-67). The slice mends hold with a delay cell where 50 ps of setup are left.
- The top's port budgets count from its own mean clock arrival, without the lags of DR-39 (DR-60, DR-63).
- The slice's sign-off gives `cfg_we`, `cfg_addr` and `cfg_wdata` 0.67 ns, the budget of its constraints.
- `make signoff` runs the slice's sign-off beside the top's build, and the top's sign-off beside the own checks.

**Run 80**, `make signoff THREADS=14` from an empty build folder, is the layout of commit a4a58ad. It started at commit 883ddd0, was stopped once the slice's route stage had ended, and started again at a4a58ad, whose changes only the ECO stage reads, so every earlier stage was up to date by content (record `runs/r80_release_run.rst`). The slice is **SIGNOFF PASS** with 27 checks passed. The top is **SIGNOFF OPEN** with 27 checks passed, open only on its die area, which the pending list holds (DR-34). Every own check passes: `make flat-timing` meets setup and hold at SS, TT and FF in every mode with no clock-tree pin over 60 ps, and `make floorplan-final` passes with the slice at 48.4%.

Release 1.5 does not meet these figures of release 1.4:

- The slice holds 3,369 hold buffers against 2,876. Each of the 512 `fab_tdata` bits holds two or three, where the tree stage's repair on the placement estimate sits at the edge between one and two (run 80 record, section 4).
- The slice's clock power in the sign-off (4.26 against 3.85 mW) and its standard-cell power at full load (13.34 against 12.35 mW) are above release 1.4's.
- The top's mean clock latency at SS is 692.6 ps against 674.7 ps, and its clock power 2.58 against 2.55 mW.

The figures in the rest of this file are those of run 80 unless a row names another run. The RTL was frozen at commit 7c164b8, and the changes after it are listed in the specification, section 15.4.

The table compares release 1.4 (run 57) with release 1.5 (run 80). Cells exclude taps and fill, hold buffers are those that the flow names for them, and latency is the sign-off's mean register latency at SS.

| Figure | Slice 1.4 | Slice 1.5 | Top 1.4 | Top 1.5 |
|---|---|---|---|---|
| Cells | 32,473 | 33,202 | 16,446 | 14,408 |
| Cell area (um2) | 5,144.3 | 5,335.8 | 2,101.2 | 1,869.0 |
| Hold buffers | 2,876 (293.5 um2) | 3,369 (343.8 um2) | 2,450 (246.5 um2) | 504 (50.6 um2) |
| Mean clock latency at SS (ps) | 430.4 | 409.9 | 674.7 | 692.6 |
| Clock power, sign-off (mW) | 3.85 | 4.26 | 2.55 | 2.58 |
| Standard-cell power at full load, own check (mW) | 12.35 | 13.34 | 5.39 | 5.14 |
| Idle and quarter load, share of full (all levels) | 12.3%, 34.8% | 12.0%, 34.5% | | |
| Worst setup / hold in the sign-off (ps) | +5.8 / +5.0 | +4.5 / +4.7 | worst path into a register +28.7 / +4.9 | worst path into a register +25.7 / +2.8 |
| Static IR drop, sign-off | 0.47% | 0.47% | 0.85% | 0.88% |
| Die (um) | 114.48 x 116.64 | 114.48 x 116.64 | 524.016 x 167.94 | 524.016 x 167.94 |
| Utilisation | 46.9% | 48.4% | 27.5% outside the slices | 26.8% outside the slices |

## Targets and measured results

The table compares each target of the specification with the measured figure and the run that gave it. The figures come from run 80, `make signoff` at commit a4a58ad from an empty build folder; the sign-off's figures are recorded in `runs/signoff.csv`. Every figure that includes SRAM power is an estimate, because the SRAMs count at the specification's fixed figures over typical-only views.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS in func, shift and mbist | 1.000 ns, 30 ps uncertainty, 5% OCV | slice +4.5 ps; top 0.0 ps at the lockup latch behind slice 3's `scan_out[0]`, which borrows 64.2 of its 397.6 ps, and +25.7 ps into `u_trace.s4_defect_word[7]` | sign-off, run 80 |
| Hold at FF, every mode | 8 ps uncertainty | slice +4.7 ps; top +2.8 ps | sign-off, run 80 |
| Latency, cell arrival to backward indication | at most 12 cycles | 6 cycles | bench, every run |
| ODU throughput, four ports at line rate | 1792 Gb/s | 1792 Gb/s | bench `+test=full` |
| SLVT share of cells | at most 25% per level | slice 4.56%, top 1.69% | `make floorplan-final`, run 80 |
| Slice outline and utilisation | near square, 48%, die at most 13,550 um2 | 114.48 x 116.64 um (13,353 um2), 48.4% (the floorplan check allows 49%, DR-51) | `make floorplan-final`, run 80 |
| Top outline and utilisation outside the slices | about 3:1, 55%, die at most 70,400 um2 | 524.016 x 167.94 um (3.12:1, 88,003 um2), 26.8% (open, DR-34) | run 80 |
| Keep-out, 10 x 10 um at each slice's south-east corner | no cells or wires | no cell, wire, pin or row in any of the five keep-outs | `make floorplan-final`, run 80 |
| Clock slew | 60 ps | at the register clock pins: slice 47.3 ps, top 44.3 ps; at every tree pin across both levels: 0 of 43,223 over, at worst 54.7 ps at SS | sign-off; `make flat-timing`, run 80 |
| Slew of the cells' tables | 320 ps | within at both levels | sign-off `electrical`, run 80 |
| Full-load power (estimate) | | 74.67 mW at TT: 58.47 mW of standard cells and 16.20 mW of SRAMs; the sign-off gives 119.89 mW, which counts the fakeram views' own power tables | `make power-workloads`, sign-off `power`, run 80 |
| Idle standard-cell power | at most 15% of full load, no SRAM enabled | 12.0% (6.99 of 58.47 mW), no SRAM enabled in 2,000 cycles | `make power-workloads`, run 80 |
| Quarter-load standard-cell power | at most 40% of full load | 34.5% (20.15 of 58.47 mW) | `make power-workloads`, run 80 |
| Static IR drop at full load (estimate) | slice 0.8%, top 1.6%, together 3% at 1.25 x full load | sign-off: slice 0.47% VDD, top 0.88% VDD, together 1.70% VDD at 1.25 times; full load: slice 0.22%, top 0.91%; own, with every clock gate open: top 1.51% of its 1.6%, together 2.16% at 1.25 times | sign-off `ir`, `make ir-workloads`, `make ir-levels`, run 80 |
| Flat timing across both levels | setup and hold met at SS, TT and FF | met in every mode: setup 0.0 ps at SS at the same lockup latch (52.5 ps borrowed), +23.7 ps at TT; hold +2.8 ps at FF, +7.9 ps at TT, +7.5 ps at SS | `make flat-timing`, run 80 |
| Coverage of the RTL | 90% of lines and branches | 98.7% and 97.5% | sign-off `coverage` at the top, run 80 |
| Mutants caught | 26 of 30, 14 of 20 in control | top 28 of 30 and 18 of 20; slice 26 of 30 and 19 of 20 | sign-off `mutants`, run 80 |
| Gate-level runs | every run passes from every start | 24 of 24 at each level | sign-off `gatesim`, run 80 |
| DRC, LVS | no error | 0 violations at both levels (LVS traces metal to pins: the kit has no LVS deck) | sign-off, run 80 |

The die of the slice holds 5,335.8 um2 of standard cells and 829.3 um2 of macros over 12,858 um2 of core. The top holds the four slices in a row along the south edge and the two trace RAMs upright at its ends, flipped north to south so that their read data leave at the strip's height; its 1,869.0 um2 of cells and 7,125.1 um2 of macros take 26.8% of the die outside the slices. The 55% of the plan and the die-area goal cannot be met with routable RAMs (specification, section 11.2).

## Test

    make test

It runs, for both levels, `signoff run --only lock,design,bench,coverage` (the top with mutants), the testbench tests outside the sign-off's runs (`bist_defect`, `clear_report`, `bist_held_events`, `bist_event_flag`, `bist_trace_events`, `second_checks`) on the RTL, each as a step of its own, `second_checks` again on the bench built at WINDOW 4 with its self-test, the flow through global placement of `oht_slice` with its constraint, placement and grid checks, the top's synthesis, `signoff run --early` on the placed slice and on the top's netlist, and the floorplan and scan target check with its self-tests. The last line counts the steps that passed and failed.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs `signoff run` on each level with `--record` and then the project's own checks. It runs outside CI. At `THREADS=14` run 77 built the slice in 1 h 20 min, and in run 80 the top's build took 1 h 16 min beside the slice's sign-off and the top's sign-off 21 min beside the own checks. The slice's sign-off runs beside the top's build, and the top's sign-off beside the own checks. The stages record `THREADS`, so a later `make` with another count routes again.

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
| Top utilisation and die | 26.8% outside the slices against 55% (run 80), and 88,003 um2 against the 70,400 um2 goal, which upright RAMs cannot reach (design review DR-34) |
| Slice latency | 409.9 ps at SS against the 400 ps planned (run 80, DR-48) |
| Hold buffers | slice 3,369 against 2,180 planned and release 1.4's 2,876; top 504 against 1,150 planned (run 80, DR-53) |

The slice's hold buffers, clock power and standard-cell power and the top's latency and clock power above release 1.4's figures are not in the pending list. They are listed as misses of release 1.5 above.

The testbench tests `bist_defect`, `clear_report`, `bist_held_events`, `bist_event_flag`, `bist_trace_events` and `second_checks` are not among the sign-off's bench runs, which are at most twelve. `make test` builds the bench once with the sign-off's Verilator options and runs each of them on the RTL (`make bench-build`, `make bench-test`).

The PM processor's second-check queue is built only at WINDOW 4 (specification, sections 3.3 and 5.2). At WINDOW 3, as built, its push is tied to 0, so no output of either level can show a fault in the queue's count or pointers, and the sign-off's mutants are drawn at that size. `make test` therefore builds the bench a second time at WINDOW 4 (`make bench-build BENCH_WINDOW=4`): a copy of the package `oht_pkg` in the bench's build folder sets `WINDOW` to 4, and no RTL file changes. `second_checks` runs on that bench. In each slice, 64 held cells arrive in consecutive cycles and each completes two checks, so 63 second checks wait in the queue behind the head register. The BI ports must carry all 128 check words of each slice in the order of section 5.2, each with its own BEI. At seed 1 it passes in 22 s at WINDOW 4 and in 18 s at WINDOW 3, where the held cells arrive late. `make bench-queue-selftest` applies `tests/cases/pm_queue_count_push.sed` to a copy of `rtl/slice/oht_pm_processor.sv`, which lowers the queue count on a push instead of raising it, builds the bench at WINDOW 4 with that copy, and requires `second_checks` to fail on it. It fails with `BI port 0: check word for context 0 BEI 0 where none is due`. The other seventeen bench runs (the sign-off's twelve and the five BIST and clear tests) pass at seed 1 on the bench of `make bench-build BENCH_WINDOW=4` and also on the self-test's bench with the fault, so none of them shows it. Those runs are outside `make test`: they ran once on the two benches, each binary started with `+verilator+seed+1 +test=NAME +period_ns=1`. The stage stamps hash each input's path with its content, so `make` reuses a build folder only when it is named as it was built: runs 43, 49 and 50 set `BUILD_DIR` to the folder's own path.

These six tests have known weaknesses:

- Each runs at seed 1 in `make test`, the five BIST and clear tests with one start and one context at a time. `bist_trace_events` also passed at seeds 2 to 4 when it was written.
- `second_checks` fills the queue to 63 of its 64 entries with all contexts in phase, in one burst per slice. It does not reach 64 entries, the bound of the PM processor's assertion, and no BDI word and no provisioning clear meets a queued check. Only the sign-off's twelve runs and the six tests above run at WINDOW 3 in `make test`, and only `second_checks` at WINDOW 4.
- None of them is among the sign-off's bench runs, so the sign-off's mutants and coverage do not count them. The trace unit's queue flush and the merge's trace-unit drop during BIST are reached only by `bist_trace_events`, and their mutants would probably survive the sign-off's draw.
- `bist_event_flag` tries one ready time, and it and `bist_trace_events` exempt the first two words after ready returns without proving that both were in the merge's output and skid registers when BIST started. `bist_trace_events` proves it for the first word only, and no test reaches a trace-unit word that is itself in those registers at BIST.
- The initialisation case of `clear_report` covers slice 0 only.
- Without the repair, `bist_trace_events` fails in the scoreboard before its own check, so that check has not been seen to fail.
- The `mbist` run's scoreboard accepts an event with no bit 5 for a context that had a bit-5 cause before BIST, which is looser than an exact prediction.

A dTIM change to 0 that waits when BIST starts is dropped like any other trace-unit event, although BIST leaves dTIM at 0 as well. The integration notes, section 8.2, tell software that follows the event port when to clear its image of dTIM. The BDI that dTIM drives stays as it was through BIST and falls when the trace unit initialises after it, so the bench reads a BDI change up to 20,517 cycles after the BIST_CTRL write. The specification gives no bound for it.

The top is timed on the slices' views, which keep one value for each check and lose the 5% spread on the slice's own tree and paths. They read setup at the slices' inputs 17 to 122 ps more optimistic than flat timing at SS (runs 55 and 57), and the top's own register mean lies 16 to 28 ps before the whole design's (runs 57, 58 and 60). The top's port budgets count from its own mean, where its sign-off holds them, and flat timing at every corner and mode judges the paths across the two levels (DR-60).

The integration notes give the figures of the hand-off views of run 57, since `make handoff` was not run on runs 66, 69 and 78.

The project's own checks (`make fourstate`, `make scan-shift`, `make vt-share`, `make check-floorplan`, `make power-workloads`, `make ir-workloads`, `make ir-levels`, `make flat-timing`) each have a self-test that must fail on a bad case in `tests/cases/`. The sign-off checks are described in `doc/signoff.rst`.
