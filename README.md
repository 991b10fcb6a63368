# burzil-oht

burzil-oht is the ODU overhead terminator of a 1.6 Tb/s packet-optical switch. It taps the four 448 Gb/s fabric ports, places every byte of every 64-byte cell in its ODU frame, checks BIP-8 per frame and context, processes the PM overhead (BEI, BDI, STAT, trail trace), keeps per-context error counters and defects, and sends backward indications to the transmit framer. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as one slice partition, `oht_slice`, hardened once and placed four times, under a top level, `oht_top`, with 15 SRAM macros.

![Top level after routing (run 57)](doc/images/oht_top_final.png)

**Release 1.4: the slice is signed off, the top's sign-off is open on its die-area goal alone, and every project check passes but the clock-tree slew of flat timing, at 63.1 ps on the slice's root buffer input against 60 ps.** `make signoff THREADS=8` at commit ec106ca, in a fresh clone with an empty build folder, built both levels from synthesis and ran the sign-off and the project's own checks in 2 h 58 min (run 57, record `runs/r57_release14_signoff.rst`). The slice is **SIGNOFF PASS** with 28 checks passed. The top is **SIGNOFF OPEN** with 28 checks passed and only its die-area goal open (design review DR-34). `make flat-timing` meets setup and hold across both levels at SS, TT and FF in every mode, and reads 4 of 42,013 clock-tree pins over 60 ps, one in each slice at `clkbuf_0_clk/A` (63.1 ps at SS, 61.1 ps at TT, 60.7 ps at FF). That pin is listed in `signoff/pending` (DR-59). The RTL was frozen at commit 7c164b8, and the changes after it are listed in the specification, section 15.4.

**The head is not a release.** It repairs three RTL faults of the event and defect path, each with a testbench test that failed before its repair (specification, section 15.4, design review DR-35), and it changes the flow and the sign-off configuration:

- The slice's ECO stage puts repeaters on the clock port net on the routed database and routes them again, retrying on pins without access (DR-59).
- The top gives a slice one more clock buffer when its registers stand more than 12.5 ps before the register mean on the global route's parasitics (DR-58).
- The top's port budgets count from its own mean clock arrival, without the lags of DR-39 (DR-60, DR-63).
- The slice's sign-off gives `cfg_we`, `cfg_addr` and `cfg_wdata` 0.67 ns, the budget of its constraints.

No `make signoff` from an empty build folder has reached its end at the head. Run 64 started so at commit f7b73c3 and stopped at the slice's ECO stage on pins without access. Commit 276954d retries that route, and the run went on in the same folder from the ECO stage; run 65, from an empty folder at 276954d, was stopped early (record `runs/r64_head_build.rst`). The figures in the rest of this file are those of release 1.4 at commit ec106ca (run 57), whose RTL lacks the three repairs, unless a row names another run.

Release 1.4 changes the flow, not the RTL or the testbench:

- The tree stage takes out the balancing delay that every clock path of the slice carried (DR-48).
- Both levels carry spare-cell groups for metal-only changes, on a grid of 15.1 um in the slice and 37.2 um at the top (integration notes, section 8.3).
- The slice's north-to-south side grows in steps of 2.16 um where the square leaves the utilisation outside 47.5% to 48.5%, and its width stays 114.48 um (DR-50, DR-51).
- No repair at the top puts a cell on a slice's `fab*_tvalid` net. The slice meets that hold behind its fork to the ingress gate (DR-52).
- The top's scan stitch keeps each synchroniser's first stage in front of a flop of its own clock (DR-57), and the top brings each slice's clock pin back to the register mean on the global route's parasitics (DR-58).
- The hand-off views carry the whole clock tree path (DR-56), and `make test` runs the testbench test `bist_defect`.

The table compares release 1.3 (run 50) with release 1.4 (run 57). Cells exclude taps and fill, hold buffers are those that the flow names for them, and latency is the sign-off's mean register latency at SS.

| Figure | Slice 1.3 | Slice 1.4 | Top 1.3 | Top 1.4 |
|---|---|---|---|---|
| Cells | 32,846 | 32,473 | 15,721 | 16,446 |
| Cell area (um2) | 5,262.5 | 5,144.3 | 1,999.6 | 2,101.2 |
| Hold buffers | 3,277 (333.2 um2) | 2,876 (293.5 um2) | 2,121 (198.2 um2) | 2,450 (246.5 um2) |
| Spare cells | none | 45 groups, 540 cells | none | 16 groups, 192 cells |
| Mean clock latency at SS (ps) | 441.2 | 430.4 | 660.6 | 674.7 |
| Clock power, sign-off (mW) | 4.10 | 3.85 | 2.12 | 2.55 |
| Standard-cell power at full load, own check (mW) | 12.93 | 12.35 | 4.92 | 5.39 |
| Idle and quarter load, share of full (all levels) | 11.4%, 34.0% | 12.3%, 34.8% | | |
| Worst setup / hold in the sign-off (ps) | +5.1 / +4.8 | +5.8 / +5.0 | worst path into a register +11.3 / +4.6 | worst path into a register +28.7 / +4.9 |
| Static IR drop, sign-off | 0.48% | 0.47% | 0.91% | 0.85% |
| Die (um) | 114.48 x 114.48 | 114.48 x 116.64 | 524.016 x 167.94 | 524.016 x 167.94 |
| Utilisation | 48.7% | 46.9% | 26.4% outside the slices | 27.5% outside the slices |

## Targets and measured results

The table compares each target of the specification with the measured figure and the run that gave it. The figures come from run 57, `make signoff` at commit ec106ca from an empty build folder; the sign-off's figures are recorded in `runs/signoff.csv`. Every figure that includes SRAM power is an estimate, because the SRAMs count at the specification's fixed figures over typical-only views.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS in func, shift and mbist | 1.000 ns, 30 ps uncertainty, 5% OCV | slice +5.8 ps; top: no endpoint fails, worst path into a register +28.7 ps from the input `ev_tready` to the event merge's skid register, worst path between registers +45.8 ps (the sign-off's 0.0 ps is a scan lockup latch that borrows) | sign-off, run 57 |
| Hold at FF, every mode | 8 ps uncertainty | slice +5.0 ps; top +4.9 ps | sign-off, run 57 |
| Latency, cell arrival to backward indication | at most 12 cycles | 6 cycles | bench, every run |
| ODU throughput, four ports at line rate | 1792 Gb/s | 1792 Gb/s | bench `+test=full` |
| SLVT share of cells | at most 25% per level | slice 2.73%, top 1.83% | `make floorplan-final`, run 57 |
| Slice outline and utilisation | near square, 48%, die at most 13,550 um2 | 114.48 x 116.64 um (13,353 um2), 46.9%, the nearest to 48% that steps of 2.16 um allow (DR-51) | run 57 |
| Top outline and utilisation outside the slices | about 3:1, 55%, die at most 70,400 um2 | 524.016 x 167.94 um (3.12:1, 88,003 um2), 27.5% (open, DR-34) | run 57 |
| Keep-out, 10 x 10 um at each slice's south-east corner | no cells or wires | no cell, wire, pin or row in any of the five keep-outs | `make floorplan-final`, run 57 |
| Clock slew | 60 ps | at the clock pins at TT: slice 27.8 ps, top 36.8 ps; at every tree pin: 4 of 42,013 pins over, 63.1 ps at SS at each slice's `clkbuf_0_clk/A` (open, DR-59) | sign-off; `make flat-timing`, run 57 |
| Slew of the cells' tables | 320 ps | within at both levels | sign-off `electrical`, run 57 |
| Full-load power (estimate) | | 70.96 mW at TT: 54.76 mW of standard cells and 16.20 mW of SRAMs; the sign-off gives 116.14 mW, of which 45.27 mW are the fakeram views' own power tables | `make power-workloads`, sign-off `power`, run 57 |
| Idle standard-cell power | at most 15% of full load, no SRAM enabled | 12.3% (6.73 of 54.76 mW), no SRAM enabled in 2,000 cycles | `make power-workloads`, run 57 |
| Quarter-load standard-cell power | at most 40% of full load | 34.8% (19.03 of 54.76 mW) | `make power-workloads`, run 57 |
| Static IR drop at full load (estimate) | slice 0.8%, top 1.6%, together 3% at 1.25 x full load | sign-off: slice 0.47% VDD and 0.45% VSS, top 0.85% and 0.78%, together 1.66% and 1.54% at 1.25 x full load; own, with every clock gate open: top 1.47% of its 1.6%, together 2.27% at 1.25 times | sign-off `ir`, `make ir-workloads`, `make ir-levels`, run 57 |
| Flat timing across both levels | setup and hold met at SS, TT and FF | met in every mode at every corner: hold +18.2 ps at SS, +11.8 ps at TT, +4.9 ps at FF (release 1.3: +5.2 ps; the path is the top's scan shift link from `u_mbist.fail_q[0]` to `u_trace.tim_defect[61]`); setup +14.0 ps at TT, +74.3 ps at FF, and at SS no endpoint fails | `make flat-timing`, run 57 |
| Coverage of the RTL | 90% of lines and branches | 98.7% and 97.5% | sign-off `coverage` at the top, run 57 |
| Mutants caught | 26 of 30, 14 of 20 in control | top 28 of 30 and 18 of 20; slice 26 of 30 and 19 of 20 | sign-off `mutants`, run 57 |
| Gate-level runs | every run passes from every start | 24 of 24 at both levels | sign-off `gatesim`, run 57 |
| DRC, LVS | no error | 0 violations at both levels (LVS traces metal to pins: the kit has no LVS deck) | sign-off, run 57 |

The die of the slice holds 5,144.3 um2 of standard cells and 829.3 um2 of macros over 12,858 um2 of core. The top holds the four slices in a row along the south edge and the two trace RAMs upright at its ends, flipped north to south so that their read data leave at the strip's height; its 2,101.2 um2 of cells and 7,125.1 um2 of macros take 27.5% of the die outside the slices. The 55% of the plan and the die-area goal cannot be met with routable RAMs (specification, section 11.2).

## Test

    make test

It runs, for both levels, `signoff run --only lock,design,bench,coverage` (the top with mutants), the testbench tests outside the sign-off's runs (`bist_defect`, `clear_report`, `bist_held_events`, `bist_event_flag`) on the RTL, each as a step of its own, the flow through global placement of `oht_slice` with its constraint, placement and grid checks, the top's synthesis, `signoff run --early` on the placed slice and on the top's netlist, and the floorplan and scan target check with its self-tests. The last line counts the steps that passed and failed.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs `signoff run` on each level with `--record` and then the project's own checks. It takes about three hours at `THREADS=8` and runs outside CI. The stages record `THREADS`, so a later `make` with another count routes again.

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
| Top utilisation and die | 27.5% outside the slices against 55%, and 88,003 um2 against the 70,400 um2 goal, which upright RAMs cannot reach (design review DR-34) |
| Clock-tree slew at the slice's root buffer | Release 1.4 reads 63.1 ps at SS at `clkbuf_0_clk/A` of each slice against 60 ps (run 57). The head's ECO stage puts repeaters on that net, and run 60 met every tree pin with 56.3 ps at worst at SS. In run 64 the repeaters took the root buffer's input from 66.7 to 25.7 ps at SS on the slice's extracted wires (DR-59, DR-62) |
| Flat setup on the fabric bits | Run 60 missed flat setup at SS by 3.4 ps on 6 fabric bits of slice 3, behind hold cells that the top's repair put on 1,989 fabric bits because of the port lags. The head's constraints drop the lags (DR-60, DR-63), and with no fabric bit holding a cell trial 61 met fabric setup at SS with +75.8 ps. No build with these constraints has reached flat timing yet (run 64). |
| Slice latency | 430.4 ps at SS against the 400 ps planned (DR-48) |
| Hold buffers | slice 2,876 and top 2,450 against 2,180 and 1,150 planned; 444 of the top's 1,957 buffers on its input ports meet hold at both corners without their chain in the routed top (DR-53, run 57). Run 60: slice 2,875 and top 2,446; trial 61, without the port lags: top 418. |

The testbench tests `bist_defect`, `clear_report`, `bist_held_events` and `bist_event_flag` are not among the sign-off's bench runs, which are at most twelve. `make test` builds the bench once with the sign-off's Verilator options and runs each of them on the RTL (`make bench-build`, `make bench-test`). `bist_defect` passes since the RTL fix of DR-35. The stage stamps hash each input's path with its content, so `make` reuses a build folder only when it is named as it was built: runs 43, 49 and 50 set `BUILD_DIR` to the folder's own path.

The top is timed on the slices' views, which keep one value for each check and lose the 5% spread on the slice's own tree and paths. They read setup at the slices' inputs 17 to 122 ps more optimistic than flat timing at SS (runs 55 and 57), and the top's own register mean lies 16 to 28 ps before the whole design's (runs 57, 58 and 60). At the head the top's port budgets count from its own mean, where its sign-off holds them, and flat timing at every corner and mode judges the paths across the two levels (DR-60).

The project's own checks (`make fourstate`, `make scan-shift`, `make vt-share`, `make check-floorplan`, `make power-workloads`, `make ir-workloads`, `make ir-levels`, `make flat-timing`) each have a self-test that must fail on a bad case in `tests/cases/`. The sign-off checks are described in `doc/signoff.rst`.
