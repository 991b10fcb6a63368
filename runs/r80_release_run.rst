=====================================
Run 80: Release Run at Commit a4a58ad
=====================================

Run 80 is ``make signoff THREADS=14`` in a fresh clone with an empty build
folder. It started at 22:37 on 2026-12-30 at commit 883ddd0 and was
stopped at 23:28 once the slice's route stage had written its stamp. At
23:34 ``make signoff`` started again in the same folder at commit a4a58ad,
which adds the clock tree session to the ECO stage (``eco.tcl`` and the
ECO's settings in ``flow/backend.mk``). No stage before the ECO takes
either as an input, and every stage from synthesis to the slice's route
was up to date by the content of its inputs. The ECO and every later stage
of both levels ran at a4a58ad. The run ended at 01:54 on 2026-12-31, 2 h
21 min after the restart:

==========================================  ========
Step after the restart                      Time (s)
==========================================  ========
Slice ECO, final stage and views            1,495
Slice sign-off, beside the top's build      1,279
Top build                                   4,547
Top sign-off, beside the own checks         1,285
``make flat-timing``                        719
``make power-workloads``                    1,593
==========================================  ========

1. Result
---------

The two sign-offs gave::

    SIGNOFF PASS oht_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN oht_top (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
    signoff: 11 passed, 1 failed

The top's one open item is its die area, 88,003 um2 against the goal of
70,400 um2, which ``signoff/pending`` lists (DR-34). ``make signoff``
counts the open top as its one failed step. Every own check passed, and
``--record`` wrote ``runs/signoff.csv``.

The table gives each level's figures from its sign-off (setup and hold
over every mode and corner, latency at SS) and the hold buffers from
``flow/scripts/hold_classes.tcl`` on the final databases.

=====================================  ==================  ==================
Figure                                 oht_slice           oht_top
=====================================  ==================  ==================
Cells, without taps and fill           33,202              14,408
Cell area (um2)                        5,335.8             1,869.0
Utilisation                            48.4%               26.8% outside the
                                                           slices
Hold buffers                           3,369 (343.8 um2)   504 (50.6 um2)
Worst setup, every mode (ps)           +4.5 at SS          0.0 at SS, latch;
                                                           +25.7 into a
                                                           register
Worst hold, every mode (ps)            +4.7 at FF          +2.8 at FF
Mean register latency at SS (ps)       409.9               692.6
Clock slew at register pins (ps)       47.3                44.3
Port skew at SS (ps)                   45.8                44.0
Clock power, sign-off (mW)             4.26                2.58
Static IR drop, sign-off VDD           0.473%              0.885%
Lines and branches covered             98.5%, 97.2%        98.7%, 97.5%
Mutants caught, all and control        26 of 30, 19 of 20  28 of 30, 18 of 20
Gate-level runs                        24 of 24            24 of 24
DRC and router violations              0                   0
=====================================  ==================  ==================

The top's worst setup path ends at the lockup latch behind slice 3's
``scan_out[0]``, which borrows 64.2 ps of the 397.6 ps that the latch
allows, so its slack reads 0.0. The worst path into a flip-flop ends at
``u_trace.s4_defect_word[7]`` with +25.7 ps.

2. Clock Tree Session
---------------------

The ECO stage's first session now reads every tree pin at SS on the routed
wires. A pin over 55 ps has its driver upsized or, where the driver is at
the largest size, its buffer moved halfway to the driver and upsized. The
slice's session found the pins of run 78 again::

    clock tree: 8 pins over 55 ps at SS on the extracted wires
        62.5 ps  clkbuf_0_clk/A on clknet_port4118
        64.0 ps  clkclone_3/A on clknet_0_clk_root_regs
        60.0 ps  clkbuf_leaf_16_clk_regs/A on clknet_1_0__leaf_clk_regs
        59.6 ps  clkbuf_leaf_0_clk_regs/A on clknet_1_0__leaf_clk_regs
    clock tree: clkclone_3 moved 23.5 um towards clkbuf_0_clk_root_regs, BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_L
    12 nets rerouted for 2 clock port repeaters and 7 tree cells
    after the clock port and tree session: 0 tree pins over 55 ps at SS

The top's session moved seven buffers of the trace and register trees by
29.7 to 54.3 um and upsized one leaf driver, and left no pin over 55 ps.
Both levels routed the changed nets without a violation.

The repair after it on the routed wires gave::

    slice  routed: setup WNS -44.9 ps, hold WNS -8.6 ps over both corners, 0 slew or capacitance violations
    slice  setup WNS on the extracted wires (ps) 3.6705, hold 4.7213
    top    routed: setup WNS 0.0 ps, hold WNS -13.7 ps over both corners, 0 slew or capacitance violations
    top    20 delay cells in front of hold endpoints, hold WNS 5.2 ps
    top    setup WNS on the extracted wires (ps) 0.0000, hold 2.8326

No re-check round was needed at either level. At the top's global route
the block clock balance buffered slice 3 alone, 27.9 ps before the
register mean, and left it 0.9 ps before.

3. Own Checks
-------------

Every own check passed. The table gives their figures.

======================  ======  ================================================
Check                   Result  Figures
======================  ======  ================================================
``flat_timing``         PASS    setup 0.0 ps at SS (the latch above, 52.5 ps
                                borrowed), +23.7
                                ps at TT; hold +7.5 ps at SS, +7.9 ps at TT,
                                +2.8 ps at FF; slew 0 of 43,223 tree pins over
                                60 ps, at worst 54.7 ps at SS
``power``               PASS    full load 58.47 mW of standard cells (top
                                5.14, slice 13.34) and 16.20 mW of SRAMs;
                                idle 12.0% and quarter load 34.5% of full
``ir_workloads``        PASS    every workload within each level's share
``ir_levels``           PASS    sign-off 1.697% VDD at 1.25 times, every
                                gate open 2.164% VDD, limit 3.0%
``scan``                PASS    8 chains shifted 160 bits each
``floorplan``           PASS    slice 48.4%, SLVT 4.56% and 1.69%
``fourstate``           PASS    272,055 samples, none unknown
``selftests``           PASS    each check failed on its bad input
======================  ======  ================================================

The slowest tree pin in flat timing is
``u_slice0/u_regfile1.u_write_gate.u_icg/GCLK`` at 54.7 ps at SS, against
66.3 ps at each slice's ``clkclone_3/A`` in run 78 and 63.1 ps in release
1.4.

4. Against Release 1.4
----------------------

The table compares the figures that may not grow past release 1.4's.

=============================================  ============  ============
Figure                                         Release 1.4   Run 80
=============================================  ============  ============
Clock-tree pins over 60 ps at SS, worst (ps)   4, 63.1       0, 54.7
Slice hold buffers                             2,876         3,369
Slice mean latency at SS (ps)                  430.4         409.9
Slice clock power, sign-off (mW)               3.85          4.26
Slice standard-cell power at full load (mW)    12.35         13.34
Top mean latency at SS (ps)                    674.7         692.6
Top clock power, sign-off (mW)                 2.55          2.58
Top standard-cell power at full load (mW)      5.39          5.14
=============================================  ============  ============

The slice's hold buffers, its clock power and standard-cell power, and the
top's latency and clock power stay above release 1.4's. Of the slice's
3,369 hold buffers, 1,513 are on scan inputs, 1,191 on input ports, 548 on
register inputs and 117 on SRAM pins. 1,078 of the input-port buffers are
on ``fab_tdata``: every one of the 512 bits holds two or three, where
release 1.4's 673 in the class point to about one a bit. A bit's hold
slack without its buffers averages -23.5 ps at FF, from the minimum input
delay (-14 ps), the capture clock's late arrival after the reference
register's early one (-25.6 ps, mostly the 5% derate over the latency),
the 8 ps of uncertainty and +24.8 ps of port buffer and wire. The repair
needs about 31.5 ps on a bit and one HB4xp67 gives 32 to 38 ps at FF, so a
few ps of tree difference decide between one buffer and two on all 512
bits. The tree stage put in 1,135 of the class on the placement estimate,
707 of them in chains that meet 8 ps at both corners without their
buffers on the final wires. The slice's constraints and the repair margins
are those of release 1.4. This was read from run 80's databases and the
history of the constraints, and no build tried a change.

5. Not Checked
--------------

- ``make handoff`` was not run on this build, so the integration notes
  keep the tree paths of the hand-off views of run 57.
- The top's latency grew from 637.6 ps in run 78 to 692.6 ps here. The
  cause was not traced.
- The slice's figures rest on the SRAMs' abstract views, and every power
  figure that includes SRAM power is an estimate.
