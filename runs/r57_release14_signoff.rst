=======================================
Run 57: Release 1.4, Clean Sign-off
=======================================

Run 57 is ``make signoff THREADS=8`` at commit ec106ca in a fresh clone,
with ``build`` linked to an empty folder. It built both levels from
synthesis, ran the sign-off of each level with ``--record`` and the
project's own checks. Three earlier passes of the same run stopped, and
each fix went into the flow before the next pass started from an empty
folder again.

1. Passes
---------

The table lists each pass, its commit and where it ended.

=====  ========  ================================================================
Pass   Commit    End
=====  ========  ================================================================
1      2cb5fa2   stopped by hand at the slice's tree stage, since the floorplan
                 check would have failed on the spare flops (DR-61)
2      c8f1008   the slice stopped before detailed routing: the clock port
                 repeater at the tree stage left fabric valid 17.9 ps short of
                 hold at global route (DR-59, run 56)
3      1c37e4b   the slice stopped before detailed routing: the same repeater in
                 the global route stage's clock session left setup 47.6 ps short
4      ec106ca   complete, 2 h 58 min (20:18 to 23:16)
=====  ========  ================================================================

Commit ec106ca differs from the flow of the trials (runs 54 and 55, commit
c03b5c3) in the top's scan stitch (DR-57), the top's slice clock balance on
the global route (DR-58), the floorplan check's count of spare flops
(DR-61) and the hold-class script. The slice's flow is that of run 54's
pass f. Its tree stage gave the same figures as there, and its routed
figures came within 0.6 ps (setup +5.8 against +6.4 ps).
2. Sign-off
-----------

``make signoff`` ended with ``signoff: 9 passed, 2 failed``. The
failed steps are ``signoff_top``, since the script counts OPEN as a
failure, and ``flat_timing``, on the clock-tree slew::

    SIGNOFF PASS oht_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN oht_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    OPEN  goals        2 of 3 items passed
            fail die_area_um2: 88003 (at most 70400) [open: ... design review DR-34]
    SLEW FAIL  ss func  worst clock-tree pin slew   63.1 ps at u_slice0/clkbuf_0_clk/A, 4 of 42013 pins over 60 ps

The lock check passed in this clone, which lies beside the locked copy, so
each level counts 28 checks. Record is not applicable because ``--record``
writes the figures of this run to ``runs/signoff.csv``.

The table gives each level's figures from its sign-off (setup and hold over
every mode and corner, latency at SS) and from the flow's final report.

==================================  ==================  ==============================
Figure                              oht_slice           oht_top
==================================  ==================  ==============================
Setup (ps)                          +5.8                0.0 (scan lockup latch); worst
                                                        path into a register +28.7,
                                                        between registers +45.8
Hold (ps)                           +5.0                +4.9
Port skew (ps)                      43.6                35.5
Mean clock latency at SS (ps)       430.4               674.7
Cells (no taps or fill)             32,473              16,446
Cell area (um2)                     5,144.3             2,101.2
Hold buffers (count, um2)           2,876, 293.5        2,450, 246.5
Spare groups, grid                  45, 15.1 um         16, 37.2 um
Die (um)                            114.48 x 116.64     524.016 x 167.94
Utilisation                         46.9%               27.5% outside the slices
Power (mW)                          26.45               116.14
Clock power (mW)                    3.85                2.55
Static IR drop                      0.47%               0.85%
Mutants caught, all / control       26 of 30, 19 of 20  28 of 30, 18 of 20
Gate-level runs                     24 of 24            24 of 24
==================================  ==================  ==============================

The top's worst path into a register is the input ``ev_tready`` to
``u_merge.skid_word[6]`` at SS, and its worst path between registers has
+45.8 ps. The sign-off's 0.0 ps is the scan lockup latch that borrows, as in
release 1.3.

3. Own Checks
-------------

Every own check passed but ``flat_timing``, which met setup and hold and
failed on the clock-tree slew alone. The figures are these:

=====================  ============================================================
Check                  Result
=====================  ============================================================
power                  idle 12.3% and quarter 34.8% of the full load's 54.76 mW of
                       standard cells (targets 15% and 40%), no SRAM enabled in idle
ir_workloads           top with every clock gate open 1.471% VDD of its 1.6% share
ir_levels              sign-off drops together 1.659% VDD and 1.543% VSS at 1.25
                       times; with every gate open 2.266% VDD
flat_timing            setup and hold met at SS, TT and FF in every mode, hold +18.2,
                       +11.8 and +4.9 ps; 4 of 42,013 tree pins over 60 ps, each
                       slice's ``clkbuf_0_clk/A`` at 63.1, 61.1 and 60.7 ps
floorplan              all 33 and 50 checks, SLVT 2.73% and 1.83%, 45 and 16 idle
                       spare flops set aside from the scan count
fourstate              272,055 samples over 3,010 cycles, none unknown
scan                   8 chains of each netlist shift 160 bits
selftests              every check failed on its bad case
=====================  ============================================================

The flat hold of +4.9 ps at FF is below release 1.3's +5.2 ps. Its path is
the top's scan shift link from ``u_mbist.fail_q[0]`` through one delay
cell to ``u_trace.tim_defect[61]/SI``, the same endpoint and slack as the
top's own sign-off. Flat setup on the fabric bits is +0.6 ps at SS
(``fab1_tdata[254]`` into slice 1), against -4.2 ps in run 55. The top's
timing on the slice views reads those bits 53.7 to 55.5 ps more optimistic,
since the whole design's register mean now lies 21.2 ps after the top's
own at SS, and the launch reference of the fabric inputs 26.5 ps later
with its late derate (742.5 against 716.0 ps), where the constraints' lags
assume the whole design's mean 32 ps before the top's (DR-60).

4. Hold Buffers and Latency
---------------------------

``flow/scripts/hold_classes.tcl`` on the final databases classes the hold
buffers as run 53 did. The targets of the plan were at most 2,180 in the
slice and 1,150 at the top.

=====================  ===============  ===============  ===============  ===============
Class                  Slice, run 50    Slice, run 57    Top, run 50      Top, run 57
=====================  ===============  ===============  ===============  ===============
Scan input (SI)        1,493            1,490            229              246
Input port             1,112            673              1,610            1,957
SRAM input pin         179              204              116              74
Register D             493              509              154              169
Slice pin              n/a              n/a              12               4
Total                  3,277            2,876            2,121            2,450
=====================  ===============  ===============  ===============  ===============

The slice's input-port class fell by 439 with the flow of run 54's pass f,
whose class counts this run repeats. Its cause was not traced. At the top,
444 of the 1,957 input-port buffers meet hold at both corners without
their chain on the routed database, which the tree stage's repair on the
placement estimate had asked for. The slice's mean latency is 430.4 ps at
SS against 441.2 ps, and the 400 ps of the plan is not reached (DR-48).

5. Not Checked
--------------

The root buffer input's slew of each slice stays over the limit (DR-59),
and the top's constraints still carry the lags of DR-39, which run 57
shows turned. The hand-off views were written by ``make handoff`` after
the run, on the same build. No trial checked that a second run of the same
commit gives the same layouts, and the slice's layout is not byte for byte
that of run 54's pass f (setup +5.8 against +6.4 ps), for a cause that
was not traced.
