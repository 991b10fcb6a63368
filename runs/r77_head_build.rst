==========================
Run 77: Build of the Head
==========================

Run 77 is ``make signoff THREADS=14`` at commit 6b1a519 in a fresh clone
with an empty build folder. It started at 17:05 on 2026-12-30. The slice's
build took 4,795 s and the top's 2,775 s. The slice's sign-off failed on
``slack``, and the run was stopped during the top's sign-off, which
therefore has no result. ``make flat-timing`` then ran on the finished
build.

1. Result
---------

The slice's sign-off gave::

    SIGNOFF FAIL oht_slice (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

    fail setup/func/SS: -0.00089 ns (at least 0), u_counters.u_drain_arbiter.grant[4]$_SDFFE_PN0P_/QN to u_counters.g_entry[56].entry[8]$_DFF_P_/D; 2 of 13106 endpoints miss, by 0.001778 ns in all
    fail hold/func/FF: -0.003358 ns (at least 0), fab_tvalid to u_ingress.cell_valid$_SDFF_PN0_/D; 1 of 13106 endpoints miss, by 0.003358 ns in all

Both misses were left by the ECO stage. Its setup repair, by sizing and
threshold voltage alone, took the routed slice from -40.0 ps to -0.4 ps in
its session and stopped there (RSZ-0062). Its hold repair could not mend
``u_ingress.cell_valid``, whose input also feeds the ingress gate enable
(RSZ-0064), and its delay cell needs 60 ps of setup at the pin, where the
pin has 52.1 ps. The gate-level runs passed 24 of 24 at the slice.

Flat timing on this build::

    FLAT FAIL  ss func  setup WNS     -0.9 ps TNS       -7.1 ps on 8 endpoints, hold WNS     14.5 ps TNS        0.0 ps on 0 endpoints, parasitics extracted
    SLEW FAIL  ss func  worst clock-tree pin slew   66.0 ps at u_slice0/clkclone_3/A, 4 of 43249 pins over 60 ps
    FLAT PASS  tt func  setup WNS      9.3 ps TNS        0.0 ps on 0 endpoints, hold WNS     12.1 ps TNS        0.0 ps on 0 endpoints, parasitics extracted
    FLAT PASS  ff func  setup WNS     60.6 ps TNS        0.0 ps on 0 endpoints, hold WNS      4.7 ps TNS        0.0 ps on 0 endpoints, parasitics extracted

The 8 setup endpoints are the slice's own two in each copy. No fabric bit
misses setup. The four slow tree pins are the input of ``clkclone_3`` in
each slice, 46.9 um from its BUFx24 driver on ``clknet_0_clk_root_regs``,
66.0 ps at SS, 62.9 ps at TT and 62.7 ps at FF. The top's trace-unit nets
of run 69 are within 60 ps.

2. Figures
----------

The table gives each level's summary after the final stage.

=====================================  ==================  ==================
Figure                                 oht_slice           oht_top
=====================================  ==================  ==================
Cells, without taps and fill           33,208              14,481
Cell area (um2)                        5,336.4             1,879.9
Utilisation                            48.4%               26.8% outside the
                                                           slices
Worst setup at SS (ps)                 -0.9                0.0
Worst hold at FF (ps)                  -3.8                +5.2
Mean register latency at SS (ps)       411.9               697.1
=====================================  ==================  ==================

The slice held 3,328 hold buffers on the routed database before the ECO.
The tree stage found 22 tree pins over 45 ps at SS, upsized 5 drivers and
left 6, and took 76.1 of 81.1 ps of common balancing delay out. At the
top's global route the block clock balance put one buffer in front of
slice 2 and two in front of slice 3, and slice 0 ended 13.0 ps after the
register mean::

    block clock round 0: u_slice0/clk registers at 715.0 ps, 16.2 ps before the register mean 731.3 ps
    block clock round 0: u_slice3/clk registers at 671.3 ps, 59.9 ps before the register mean 731.3 ps
    block clock round 2: u_slice0/clk registers at 742.6 ps, -13.0 ps before the register mean 729.6 ps

3. Changes Made From It
-----------------------

Commit 35d95db carries these changes to the ECO stage and the top's
block clock balance:

- The ECO's setup repair may swap pins and insert buffers.
- The slice mends hold where 50 ps of setup are left, not 60.
- The ECO repairs setup and hold again, up to three rounds, while its
  extracted wires leave either short (DR-66).
- Hold chains whose loads keep 8 ps of hold at FF and SS without them are
  removed on the routed wires.
- A slice takes a balance buffer only when it is more than 25 ps early.

4. Not Checked
--------------

The top's sign-off, power, IR drop, the floorplan, four-state and scan
checks did not run on this build. The slice's hold buffers were counted
by name, not by ``hold_classes.tcl``.
