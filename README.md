# burzil-oht

burzil-oht is the ODU overhead terminator of a 1.6 Tb/s packet-optical switch. It taps the four 448 Gb/s fabric ports, places every byte of every 64-byte cell in its ODU frame, checks BIP-8 per frame and context, processes the PM overhead (BEI, BDI, STAT, trail trace), keeps per-context error counters and defects, and sends backward indications to the transmit framer. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as one slice partition, `oht_slice`, hardened once and placed four times, under a top level, `oht_top`, with 15 SRAM macros.

![Top level after routing (run 26)](doc/images/oht_top_final.png)

**Status: not signed off.** Both levels are routed to GDS from the flow at full size and the real 1.000 ns clock, and each has had a whole `signoff run`. Neither run gives SIGNOFF PASS: the misses stand in `signoff/pending` and in the table of open items below. The RTL is frozen at commit 7c164b8 (specification, section 15.4).

## Targets and measured results

The table compares each target of the specification with the measured figure and the run that gave it. The slice figures come from run 16 and the top figures from run 26, both built with the flow files of commit fd70599 and signed off with the configurations of commit 7009622 and recorded in `runs/signoff.csv`. Every figure that includes SRAM power is an estimate, because the SRAMs count at the specification's fixed figures over typical-only views.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS in func, shift and mbist | 1.000 ns, 30 ps uncertainty, 5% OCV | slice -1.7 ps on one endpoint (open), top +24.1 ps | sign-off, runs 16 and 26 |
| Hold at FF, every mode | 8 ps uncertainty | slice +5.2 ps, top +3.0 ps | sign-off, runs 16 and 26 |
| Latency, cell arrival to backward indication | at most 12 cycles | 6 cycles | bench, every run |
| ODU throughput, four ports at line rate | 1792 Gb/s | 1792 Gb/s | bench `+test=full` |
| SLVT share of cells | at most 25% per level | slice 2.6%, top 1.4% | `make floorplan-final`, runs 16 and 26 |
| Slice outline and utilisation | near square, 48% | 114.48 x 114.48 um, 49.1% (open) | run 16 |
| Top outline and utilisation outside the slices | about 3:1, 55% | 524.016 x 167.94 um (3.12:1), 25.3% (open, DR-34) | run 26 |
| Keep-out, 10 x 10 um at each slice's south-east corner | no cells or wires | empty on every layer at both levels | `make floorplan-final`, runs 16 and 26 |
| Clock slew | 60 ps | at the register clock pins: slice 43.6 ps, top 47.6 ps at TT; at every tree pin: top 172.2 ps at SS (open) | sign-off, runs 16 and 26 |
| Full-load power (estimate) | | 69.06 mW at TT: 52.86 mW of standard cells and 16.20 mW of SRAMs; the sign-off gives 114.3 mW, of which 45.3 mW are the fakeram views' own power tables | `make power-workloads`, sign-off `power`, runs 16 and 26 |
| Idle standard-cell power | at most 15% of full load, no SRAM enabled | 10.4% (5.52 of 52.86 mW), no SRAM enabled in 2,000 cycles | `make power-workloads`, runs 16 and 26 |
| Quarter-load standard-cell power | at most 40% of full load | 33.2% (17.56 of 52.86 mW) | `make power-workloads`, runs 16 and 26 |
| Static IR drop at full load (estimate) | slice 0.8%, top 1.6%, together 3% at 1.25 x full load | sign-off: slice 0.48% VDD and 0.47% VSS, top 0.89% and 0.81%, together 1.71% and 1.59% at 1.25 x full load; own: together 1.42% at 1.25 x full load and 2.25% at 1.25 times the power with every clock gate open | sign-off `ir`, `make ir-workloads`, `make ir-levels`, runs 16 and 26 |
| Coverage of the RTL | 90% of lines and branches | 98.6% and 97.0% | sign-off `coverage` at the top |
| Mutants caught | 26 of 30, 14 of 20 in control | top 28 of 30 and 18 of 20, slice 25 of 30 (open) | sign-off `mutants` |
| DRC, LVS | no error | 0 violations at both levels (LVS traces metal to pins: the kit has no LVS deck) | sign-off, runs 16 and 26 |

The idle and quarter shares and the case with every clock gate open come from the project's own scripts over the testbench's own windows on the final netlists, as recorded in `runs/power_ir.rst`. Their standard cells draw 52.86 mW at full load, against 52.87 mW in the sign-off over the same window. The sign-off's 114.3 mW also counts the fakeram views' own power tables (45.3 mW) besides the fixed SRAM figures, which the specification counts alone.

The die of the slice is 114.48 x 114.48 um, with 5,307.4 um2 of standard cells and 829.3 um2 of macros over 12,616 um2 of core (49.1%). The top is 524.016 x 167.94 um, with the four slices in a row along the south edge and the two trace RAMs standing upright at its ends. Its 1,633.2 um2 of cells and 7,125.1 um2 of macros take 25.3% of the die outside the slices. The 55% of the plan cannot be met with routable RAMs (specification, section 11.2).

## Test

    make test

It runs, for both levels, `signoff run --only lock,design,bench,coverage` (the top with mutants), the flow through global placement of `oht_slice` with its constraint, placement and grid checks, the top's synthesis, `signoff run --early` on the placed slice and on the top's netlist, and the floorplan and scan target check with its self-tests. The last line counts the steps that passed and failed.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs `signoff run` on each level and then the project's own checks. It takes hours and runs outside CI.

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
| `make ci-flow` | the slice through global placement with its checks |
| `make check-floorplan` | floorplan and scan targets of the placed slice |
| `make floorplan-final`, `make scan-final` | floorplan, keep-out, SLVT and scan checks on the final layouts and netlists |
| `make power-workloads` | power of the `full`, `quarter` and `idle` runs over the testbench's windows on the final netlists, and of the full load with every clock gate open; idle and quarter against full load, and no SRAM enabled in idle |
| `make ir-workloads` | static IR drop of each level at each workload and with every clock gate open, against each level's share |
| `make ir-levels` | the two levels' static drops added per rail at 1.25 times the power, from the sign-off and from each workload |
| `make flat-timing` | setup and hold across both levels at SS and FF, clock-tree slew at every corner, in every mode |
| `make fourstate` | four-state reset simulation of `oht_top` in Icarus |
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

The items below are open. The pending list of the sign-off is `signoff/pending`.

| Item | State |
|---|---|
| Slice setup | -1.7 ps at SS on one endpoint, `fab_tvalid` to the ingress gate enable; the ECO stage left it (run 16) |
| Slice mutants | 25 of 30 caught against 26; five survivors change nothing seen at the ports and one needs traffic that no legal input gives (`signoff/pending`) |
| Slice utilisation | 49.1% at the final layout against 48%, 0.1 point beyond the check's tolerance (run 16) |
| Top utilisation | 25.3% outside the slices against 55%, which upright RAMs cannot reach (design review DR-34) |
| Top gate-level runs | every run stops at an RTL assertion of the slices' context engine from random starts, before their reset arrives; the netlists are not at fault, and the fix is an assertion change with a rebuild of both levels |
| Top slew | 17 trace-unit pins over the cells' 320 ps at SS; the ECO stage repairs no slew (run 26) |
| Clock-tree slew at every tree pin | 114 pins over 60 ps at SS behind the top's clock gates, worst 172.2 ps (`make flat-timing`) |
| Flat hold | -10.5 ps at FF on `ev_tready` to the event merge across the hierarchy, where the top's own sign-off passes (`make flat-timing`) |
| Top `levels` check | fails while the slice's own run fails |
| Top `structure` and `crossings` | failed in the whole run of run 26 for want of `[[allow]]` and `[[crossing]]` entries; with the entries now in `signoff/oht_top.toml` both pass in `--only` runs on the same database |

The project's own checks (`make fourstate`, `make scan-shift`, `make vt-share`, `make check-floorplan`, `make power-workloads`, `make ir-workloads`, `make ir-levels`, `make flat-timing`) each have a self-test that must fail on a bad case in `tests/cases/`. The sign-off checks are described in `doc/signoff.rst`.
