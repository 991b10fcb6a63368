# burzil-oht

burzil-oht is the ODU overhead terminator of a 1.6 Tb/s packet-optical switch. It taps the four 448 Gb/s fabric ports, places every byte of every 64-byte cell in its ODU frame, checks BIP-8 per frame and context, processes the PM overhead (BEI, BDI, STAT, trail trace), keeps per-context error counters and defects, and sends backward indications to the transmit framer. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as one slice partition, `oht_slice`, hardened once and placed four times, under a top level, `oht_top`, with 15 SRAM macros.

![Top level after routing (run 48)](doc/images/oht_top_final.png)

**Release 1.3: the slice is signed off, the top's sign-off is open on its die-area goal alone, and the project's own checks pass.** `make signoff THREADS=8` at commit ec414c7, in a fresh clone with an empty build folder, built both levels from synthesis and ran the sign-off and the project's own checks in 3 h 49 min (run 50, record `runs/r50_clean_signoff.rst`). It gave the slice of run 45 and the top of run 48 byte for byte, and every sign-off figure of run 49. The slice is **SIGNOFF PASS**. The top is **SIGNOFF OPEN** with only its die-area goal open (design review DR-34). Each level passes 27 checks in that clone, where the lock check finds no locked copy beside the checkout and reads not applicable; in the working checkout it passes, and run 49 counted 28 at each level. `make flat-timing` meets setup and hold across both levels at SS, TT and FF in every mode and reads no clock-tree pin over 60 ps (worst 57.9 ps at SS; release 1.2: 76 pins over, worst 95.2 ps). Since release 1.2 the flow sizes and repeats both clock trees on the global route's parasitics, gives each slice's clock pin a buffer of its own, and brings the registers on the top's port paths to the register mean at the tree stage and again on the global route, since the repeaters had put them up to 62.1 ps from it against the sign-off's 50 ps (runs 44 to 48, DR-38, DR-44 to DR-47). The RTL was frozen at commit 7c164b8, and the changes after it are listed in the specification, section 15.4.

**Since release 1.3 the flow on main carries the changes for release 1.4, which is not cut yet.** `make signoff` at main's head therefore builds another slice and top than release 1.3, and the table below stays that of release 1.3 until a clean run of the new flow gives its own. The changes are these:

- The tree stage takes out the balancing delay that every clock path of the slice carries (DR-48).
- Both levels carry spare-cell groups for metal-only changes (integration notes, section 8.3).
- The slice's north-to-south side grows in steps of 2.16 um where the square leaves the utilisation outside 47.5% to 48.5%, and the width stays 114.48 um (DR-50, DR-51).
- No repair at the top puts a cell on a slice's `fab*_tvalid` net. The slice meets that hold behind its fork to the ingress gate (DR-52).
- The hand-off views carry the whole clock tree path (DR-56), and `make test` runs the bench test `bist_defect`.

Run 53 counts release 1.3's hold buffers by class and cause (DR-53), and run 54 records the slice trials of the new flow.

## Targets and measured results

The table compares each target of the specification with the measured figure and the run that gave it. The figures come from run 50, `make signoff` at commit ec414c7 from an empty build folder, whose layouts are those of runs 45 (slice) and 48 (top) byte for byte; the sign-off's figures are recorded in `runs/signoff.csv`. Every figure that includes SRAM power is an estimate, because the SRAMs count at the specification's fixed figures over typical-only views.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS in func, shift and mbist | 1.000 ns, 30 ps uncertainty, 5% OCV | slice +5.1 ps; top: no endpoint fails, worst register path +11.3 ps at the received trace RAM's gate enable (the sign-off's 0.0 ps is a scan lockup latch that borrows) | sign-off, run 50 |
| Hold at FF, every mode | 8 ps uncertainty | slice +4.8 ps; top +4.6 ps | sign-off, run 50 |
| Latency, cell arrival to backward indication | at most 12 cycles | 6 cycles | bench, every run |
| ODU throughput, four ports at line rate | 1792 Gb/s | 1792 Gb/s | bench `+test=full` |
| SLVT share of cells | at most 25% per level | slice 3.25%, top 2.00% | `make floorplan-final`, run 50 |
| Slice outline and utilisation | near square, 48%, die at most 13,550 um2 | 114.48 x 114.48 um (13,106 um2), 48.7% | run 50 |
| Top outline and utilisation outside the slices | about 3:1, 55%, die at most 70,400 um2 | 524.016 x 167.94 um (3.12:1, 88,003 um2), 26.4% (open, DR-34) | run 50 |
| Keep-out, 10 x 10 um at each slice's south-east corner | no cells or wires | no cell, wire, pin or row in any of the five keep-outs | `make floorplan-final`, run 50 |
| Clock slew | 60 ps | at the clock pins at TT: slice 27.7 ps, top 45.5 ps; at every tree pin at SS: 0 of 42,059 pins over, worst 57.9 ps at `u_slice0/clkbuf_leaf_36_clk_root_regs/A` | sign-off; `make flat-timing`, run 50 |
| Slew of the cells' tables | 320 ps | within at both levels | sign-off `electrical`, run 50 |
| Full-load power (estimate) | | 72.79 mW at TT: 56.59 mW of standard cells and 16.20 mW of SRAMs; the sign-off gives 118.00 mW, of which 45.27 mW are the fakeram views' own power tables | `make power-workloads`, sign-off `power`, run 50 |
| Idle standard-cell power | at most 15% of full load, no SRAM enabled | 11.4% (6.45 of 56.59 mW), no SRAM enabled in 2,000 cycles | `make power-workloads`, run 50 |
| Quarter-load standard-cell power | at most 40% of full load | 34.0% (19.26 of 56.59 mW) | `make power-workloads`, run 50 |
| Static IR drop at full load (estimate) | slice 0.8%, top 1.6%, together 3% at 1.25 x full load | sign-off: slice 0.48% VDD and 0.47% VSS, top 0.91% and 0.83%, together 1.73% and 1.61% at 1.25 x full load; own, with every clock gate open: top 1.56% of its 1.6%, together 2.30% at 1.25 times | sign-off `ir`, `make ir-workloads`, `make ir-levels`, run 50 |
| Flat timing across both levels | setup and hold met at SS, TT and FF | met in every mode at every corner: hold +15.0 ps at SS, +10.9 ps at TT, +5.2 ps at FF | `make flat-timing`, run 50 |
| Coverage of the RTL | 90% of lines and branches | 98.7% and 97.5% | sign-off `coverage` at the top, run 50 |
| Mutants caught | 26 of 30, 14 of 20 in control | top 28 of 30 and 18 of 20; slice 26 of 30 and 19 of 20 | sign-off `mutants`, run 50 |
| Gate-level runs | every run passes from every start | 24 of 24 at both levels | sign-off `gatesim`, run 50 |
| DRC, LVS | no error | 0 violations at both levels (LVS traces metal to pins: the kit has no LVS deck) | sign-off, run 50 |

The die of the slice holds 5,262.5 um2 of standard cells and 829.3 um2 of macros over 12,616 um2 of core. The top holds the four slices in a row along the south edge and the two trace RAMs upright at its ends, flipped north to south so that their read data leave at the strip's height; its 1,999.6 um2 of cells and 7,125.1 um2 of macros take 26.4% of the die outside the slices. The 55% of the plan and the die-area goal cannot be met with routable RAMs (specification, section 11.2).

## Test

    make test

It runs, for both levels, `signoff run --only lock,design,bench,coverage` (the top with mutants), the testbench test `bist_defect` on the RTL, the flow through global placement of `oht_slice` with its constraint, placement and grid checks, the top's synthesis, `signoff run --early` on the placed slice and on the top's netlist, and the floorplan and scan target check with its self-tests. The last line counts the steps that passed and failed.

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
| `make bench-bist-defect` | the testbench test `bist_defect`, which the sign-off's twelve runs leave out, on the RTL in Verilator |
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

The first item below is open after the release run and stands in the sign-off's pending list, `signoff/pending`, with its figures and causes. The others are open on main's flow.

| Item | State |
|---|---|
| Top utilisation and die | 26.4% outside the slices against 55%, and 88,003 um2 against the 70,400 um2 goal, which upright RAMs cannot reach (design review DR-34) |
| Release 1.4 | the flow on main is built as a trial only (runs 54 and 55), whose top fails `crossings` and flat setup and slew; no clean `make signoff` of it has run |
| Slice latency | 430.5 ps at SS in run 54 against the 400 ps planned for release 1.4 (DR-48) |
| Hold buffers | slice 2,877 and top 2,451 in runs 54 and 55, against 2,180 and 1,150 planned (DR-53) |

The testbench test `bist_defect` is not among the sign-off's bench runs, which are at most twelve. `make test` runs it on the RTL with the sign-off's Verilator options (`make bench-bist-defect`), and it passes since the RTL fix of DR-35. The top's hold at FF is met by 4.6 ps in the sign-off, and its worst register setup path by 11.3 ps. The stage stamps hash each input's path with its content, so `make` reuses a build folder only when it is named as it was built: runs 43, 49 and 50 set `BUILD_DIR` to the folder's own path.

The slice's clock tree of release 1.3 carries at least 40 ps of delay buffers on every clock path more than its slowest branch needs, at 441.2 ps mean at SS (design review DR-48). Main's tree stage takes the common part out. With the spare cells and the stepped outline the routed slice stands at 430.5 ps with 2,877 hold buffers, against 441.2 ps and 3,277, and its sign-off passes every check but `record`, whose figures are release 1.3's (run 54, pass f). Run 51's trial slice without spares reached 391.7 ps. The top built on it (run 55) meets setup and hold in the flow's own sessions with 2,451 hold buffers against 2,121, and its mean latency rose from 660.6 to 679.5 ps. On that build the top's sign-off fails `crossings` on a scan chain stitched through the APB acknowledge synchroniser's first stage, and flat timing misses setup at SS by up to 4.2 ps on 18 fabric bits of slices 2 and 3 and the clock slew limit by 3.2 ps at the slice's root buffer, so main's flow is not ready for a release run. Neither the 400 ps nor the third fewer hold buffers of the plan for release 1.4 is reached, and the causes of the hold-buffer classes are recorded in run 53 (DR-53).

The project's own checks (`make fourstate`, `make scan-shift`, `make vt-share`, `make check-floorplan`, `make power-workloads`, `make ir-workloads`, `make ir-levels`, `make flat-timing`) each have a self-test that must fail on a bad case in `tests/cases/`. The sign-off checks are described in `doc/signoff.rst`.
