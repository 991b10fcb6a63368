======================================================
Run 66: Clean Sign-off of the Event and Defect Repairs
======================================================

Run 66 is ``make signoff THREADS=8`` at commit c7e8c89 in a fresh clone,
with an empty build folder. The commit carries the three RTL repairs of the
event and defect path with their testbench tests (specification, section
15.4), the ECO stage's clock port repeaters with their retry (DR-59), the
slice clock balance at 12.5 ps (DR-58), the top's port budgets without
lags (DR-60, DR-63) and the slice's configuration inputs at 0.67 ns in its
sign-off. It started at 03:23 and ended at 11:39 after 8 h 17 min, of
which the two builds took 5 h 18 min. ``make pictures`` ran afterwards on a
copy of the finished build folder. ``make handoff`` was not run on it.

The repair of the trace unit's events across BIST came after this commit,
so run 66 is not a release (specification, section 15.4, its last row).

1. Result
---------

``make signoff`` ended with ``signoff: 8 passed, 3 failed``::

    SIGNOFF PASS oht_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN oht_top (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
    failed: signoff_top
    failed: flat_timing
    failed: floorplan

The top is open on its die-area goal alone, which ``signoff/pending``
lists (DR-34). Flat timing fails on the clock-tree slew alone and the
floorplan check on the slice's utilisation alone (section 2).

The lock check was not applicable, because the fresh clone has no locked
copy beside it. Record is not applicable because ``--record`` writes the
figures of this run to ``runs/signoff.csv``.

The table gives each level's figures from its sign-off (setup and hold over
every mode and corner, latency at SS) and the hold buffers from
``flow/scripts/hold_classes.tcl`` on the final databases.

=====================================  ==================  ==================
Figure                                 oht_slice           oht_top
=====================================  ==================  ==================
Cells, without taps and fill           34,640              14,539
Cell area (um2)                        5,465.4             1,899.8
Utilisation                            49.4%               26.9% outside the
                                                           slices
Hold buffers                           4,174 (425.9 um2)   534 (53.5 um2)
Worst setup, every mode (ps)           +5.3 at SS          0.0 at SS (scan
                                                           lockup latch)
Worst hold, every mode (ps)            +2.8 at FF          +5.0 at FF
Mean register latency at SS (ps)       437.8               709.3
Clock slew at register pins, TT (ps)   56.5                42.5
Clock power, sign-off (mW)             5.14                2.48
Static IR drop, sign-off VDD           0.473%              0.922%
Lines and branches covered             98.5%, 97.2%        98.7%, 97.5%
Mutants caught, all and control        26 of 30, 19 of 20  28 of 30, 18 of 20
Gate-level runs                        24 of 24            24 of 24
DRC and router violations              0                   0
=====================================  ==================  ==================

The slice's worst setup path runs from ``fab_tdata[159]`` to
``u_ingress.cell_data``. The top's 0.0 ps is the lockup latch that borrows
in every run, and its worst path into a register is +20.9 ps from the input
``ev_tready``.

2. Own Checks
-------------

Each own check ran on the final layouts in the same folder, as the last
steps of ``make signoff``.

====================  ======  ===============================================
Step                  Result  Figures
====================  ======  ===============================================
``power``             pass    full load 63.13 mW of standard cells at TT
                              (slice 14.51 mW, top 5.12 mW), idle 11.0%,
                              quarter load 33.7%, no SRAM enabled in idle
``ir_workloads``      pass    top 0.987% VDD at full load, 1.571% with every
                              clock gate open, against its 1.6%
``ir_levels``         pass    sign-off 1.396% VDD together, 1.745% at 1.25
                              times against 3.0%
``flat_timing``       fail    setup and hold met at SS, TT and FF in every
                              mode (hold +9.8, +8.5 and +5.0 ps), 108 of
                              43,981 clock-tree pins over 60 ps at SS
``floorplan``         fail    slice utilisation 49.4% against the 48% plan
                              with its 1 point of margin, the other 32 slice
                              checks met, SLVT 3.44% and 2.13%
``fourstate``         pass    272,055 samples, none unknown
``scan``              pass    8 chains shifted 160 bits at each level
``selftests``         pass    every own check failed on its bad case
====================  ======  ===============================================

Flat timing's slew fails at the same pins at every corner::

    SLEW FAIL  ss func  worst clock-tree pin slew  152.8 ps at u_slice0/clkclone_35/A, 108 of 43981 pins over 60 ps
    SLEW FAIL  tt func  worst clock-tree pin slew  126.5 ps at u_slice0/clkclone_35/A, 96 of 43981 pins over 60 ps
    SLEW FAIL  ff func  worst clock-tree pin slew  118.9 ps at u_slice0/clkclone_35/A, 84 of 43981 pins over 60 ps
    FAIL  utilisation 49.4% is within the plan's 48%

``clkclone_35`` is one of the buffers that the tree stage cloned onto the
outputs of the classifier's stage clock gates (DR-64). Release 1.4 read 4
tree pins over, at 63.1 ps (run 57). Both failures are listed in
``signoff/pending``.

3. Slice Stages
---------------

The slice stages up to global route gave the same reports as run 64 at
commit f7b73c3, byte for byte, and detailed routing came out 1.7 ps apart
in setup at SS. The ECO stage's clock port session routed the repeaters at
its first attempt, with no pin left without access::

    clock port load clkbuf_0_clk/A: 67.6 ps at SS, 100.2 um from the port buffer
    clock port repeater clkport_rep_0 (BUFx16f_ASAP7_75t_SL) at (57.2, 83.4) in front of clkbuf_0_clk/A
    clock port repeater clkport_rep_1 (BUFx6f_ASAP7_75t_SL) at (70.0, 113.5) in front of delaybuf_53_clk/A
    after the repeaters: clkbuf_0_clk/A 25.93 ps at SS

The table lists the slice's summary after each stage (setup WNS at SS, hold
WNS at FF, mean latency at SS).

=====================  ========  ========  =========  ========  ===========
Stage                  Setup     Hold      Latency    Cells     Utilisation
                       (ps)      (ps)      (ps)                 (%)
=====================  ========  ========  =========  ========  ===========
Tree, before repair    -230.7    -102.2    480.5      30,323    45.9
Tree                   -52.6     +6.7      429.3      34,355    49.1
Global route           -32.1     +3.8      436.3      34,629    49.4
Detailed route         -20.2     -2.5      429.9      34,629    49.4
ECO                    +5.0      +2.2      437.8      34,640    49.4
Run 57, ECO            +5.8      +5.0      430.4      32,473    46.9
=====================  ========  ========  =========  ========  ===========

4. Hold Buffers
---------------

The slice holds 4,174 hold buffers (425.9 um2) against release 1.4's 2,876
(293.5 um2). They make up 1,298 of the 2,167 cells and 132.4 of the 321.1
um2 that the slice grew by. The tree stage ended its clock tree later than in release 1.4. Its
gated and ungated registers met at 452.2 ps, where those of run 54's pass f
stood at 397.6 and 430.7 ps, and the balancing delay common to every path
was 26.4 ps, of which 21.4 ps were taken out (48.2 ps in release 1.4)::

    u_ctrl.u_root_gate.u_icg: registers at 452.0 ps, ungated registers at 452.2 ps, 0 delay buffers
    common balancing delay 26.4 ps on every clock path (277 dummy loads left out), 21.4 ps taken out

On that tree the placement estimate gave 2,670 hold ends, at worst -185.6
ps on ``u_classifier.s2_payload[123]/SI``, and the tree stage's repair put
in about 3,940 cells. The classes of ``hold_classes.tcl`` on the final
database are these:

=====================  ===============  ===============  ========================
Class                  Slice, run 57    Slice, run 66    Run 66, met without
                                                         the chain
=====================  ===============  ===============  ========================
Scan input (SI)        1,490            1,550            843
Input port             673              1,194            86
SRAM input pin         204              73               13
Register D             509              1,357            1,326
Total                  2,876            4,174            2,268
=====================  ===============  ===============  ========================

Of the register-D buffers, 886 lie between ``u_ingress.cell_data`` and
``u_classifier.s2_payload``, a path without logic. On the final database
and its parasitics these ends meet hold at FF by 50.3 ps on average without
their chains, at a mean skew of 38.8 ps. Of the input-port buffers, 1,026
sit on ``fab_tdata``. The tree stage repaired hold on a tree that the
global route stage's clock session then reshaped, and the buffers stayed.
Why this netlist gives the tree builder a tree so different from release
1.4's, with two RTL files changed in a few lines, was not traced. The
buffers cost the slice 2.5 points of utilisation (49.4% against the 47.5%
to 48.5% of DR-51) and setup at global route. The slice's standard-cell
power at full load rose from 12.35 to 14.51 mW (own check), which these
buffers explain only in part.

5. Not Checked
--------------

- ``make handoff`` was not run on this build, so the integration notes keep
  the tree paths of the hand-off views of run 57.
- The cause of the later slice tree was not traced (section 4).
- The lock check was not applicable in the clone. ``signoff lock`` was run
  in the working tree at the same commit.
- The slice's figures rest on the SRAMs' abstract views, and every power
  figure that includes SRAM power is an estimate.
