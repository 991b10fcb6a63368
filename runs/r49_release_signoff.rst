=============================
Run 49: Release 1.3 Sign-off
=============================

Run 49 is ``make signoff THREADS=8`` at commit 651a0af, with ``BUILD_DIR``
set to the release folder of runs 45 to 48 and ``build`` linked to it. The
slice there is that of run 45 (its stages from scan insertion on, on run
41's synthesis, and its ECO once more in run 48 with the same result), and
the top that of run 48 (built from synthesis in run 46, from its tree stage
on in run 48). The build step found every stage up to date (2 s). The
documents and the pending list were brought to the results after the
sign-off steps had run; the pending list lost its ``flat_timing`` and
``clock_tree_slew`` rows, under which nothing fails any more.

==============================  ==========================================================
Step                            Result
==============================  ==========================================================
``oht_slice`` sign-off          SIGNOFF PASS, 28 checks passed (810 s)
``oht_top`` sign-off            SIGNOFF OPEN, 28 checks passed, ``goals`` open on the die
                                area alone (1,672 s); the step counts OPEN as failed
Power                           pass: idle 11.4%, quarter 34.0% of 56.59 mW, no SRAM
                                enabled in idle (1,368 s)
IR drop, workloads and levels   pass: top 0.921% VDD at full load, 1.557% with every gate
                                open; both levels 1.73% VDD at 1.25 times the sign-off
                                drops, 2.30% with every gate open
Flat timing                     pass: setup and hold met at SS, TT and FF in every mode,
                                0 of 42,059 clock-tree pins over 60 ps (823 s)
Floorplan, four-state, scan     pass: SLVT 3.25% of the slice's cells and 2.00% of the
                                top's, keep-outs clear, 8 chains shifted
Self-tests                      pass: each own check failed on its bad case (232 s)
==============================  ==========================================================

Top sign-off::

    PASS  slack        54 of 54 items passed, 295 s
    PASS  electrical   19 of 19 items passed, 295 s
    PASS  clocks       24 of 24 items passed, 515 s
    PASS  drc          3 of 3 items passed, 1605 s
    PASS  mutants      2 of 2 items passed, 1664 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        2 of 3 items passed, 0 s
    SIGNOFF OPEN oht_top (not signed off): 28 passed; open: goals; not applicable: frozen,
    antenna, rebuilt, faults, record

=================================  ==============  ==============
Top, sign-off                      Run 43          Run 49
=================================  ==============  ==============
Verdict                            OPEN (goals)    OPEN (goals)
Checks passed                      28              28
Setup at SS, worst register (ps)   +16.6           +11.3
Hold at FF (ps)                    +0.7            +4.6
Port skew at SS (ps)               31.7            28.1
Clock slew at TT (ps)              48.9            45.5
Cells                              15,476          15,721
Cell area (um2)                    1,968.4         1,999.6
Power (mW)                         117.94          118.00
IR drop (% of VDD)                 0.911           0.912
Mutants caught                     28 of 30        28 of 30
=================================  ==============  ==============

The sign-off's setup figure of the top reads 0.0 ps: it is the scan lockup
latch ``scan_lockup_0_0``, which borrows. The worst register path after it
is the received trace RAM's gate enable at +11.3 ps, then the expected RAM
at +22.3 ps (``build/signoff/oht_top/timing/func/SS/setup.rpt``).

=================================  ==============  ==============
Slice, sign-off                    Run 43          Run 49
=================================  ==============  ==============
Verdict                            PASS            PASS
Setup at SS (ps)                   +6.4            +5.1
Hold at FF (ps)                    +5.2            +4.8
Port skew at SS (ps)               26.0            33.7
Clock slew at TT (ps)              28.7            27.7
Cell area (um2)                    5,272.8         5,262.5
Utilisation (%)                    48.8            48.7
Power (mW)                         27.03           27.03
IR drop (% of VDD)                 0.48            0.48
Mutants caught                     26 of 30        26 of 30
=================================  ==============  ==============

Flat timing across both levels (``make flat-timing``)::

    FLAT PASS  ss func  setup WNS 0.0 ps ... hold WNS 15.0 ps ... parasitics extracted
    SLEW PASS  ss func  worst clock-tree pin slew 57.9 ps at
               u_slice0/clkbuf_leaf_36_clk_root_regs/A, 0 of 42059 pins over 60 ps
    FLAT PASS  tt func  setup WNS 34.7 ps ... hold WNS 10.9 ps ...
    SLEW PASS  tt func  worst clock-tree pin slew 54.6 ps ...
    FLAT PASS  ff func  setup WNS 82.1 ps ... hold WNS 5.2 ps ...
    SLEW PASS  ff func  worst clock-tree pin slew 54.3 ps ...

The shift and mbist modes read the same at each corner. The setup WNS of
0.0 ps at SS is the scan lockup latch. The slowest pin of the top's own
tree read 51.4 ps at SS on the route's SPEF of run 48; the slowest pins are
now inside the slices, whose tree is that of run 45.

The flat-timing session had also been run once by hand beside the sign-off,
before the ``make signoff`` step, with the same result.

Wall time of ``make signoff``: 94.5 min (22:33 to 00:08), ending
``signoff: 10 passed, 1 failed`` with ``signoff_top`` listed, since the step
counts OPEN as failed. The self-tests' own FAIL lines in the log are those
of the bad cases, which each check must fail.

Commit 642f70f then corrected a comment in the top's tree script, which the
stage stamps count as a change. The top's stages from the tree stage on ran
again at that commit in the same folder, at 8 threads (tree 418 s, global
route 616 s, detailed route 985 s, ECO 938 s): every database from the tree
stage to the final layout, the final netlist and the final DEF came out
byte for byte as in run 48, so the sign-off and own checks of this run
stand for that commit.
