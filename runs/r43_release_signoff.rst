=============================
Run 43: Release Sign-off
=============================

Run 43 is ``make signoff THREADS=8`` at commit f9dd45d, with ``BUILD_DIR``
set to the build folder in which the slice of run 41 and the top of run 42
were built from an empty folder. The stage stamps hash each input's path with
its content, so the folder is named as the stages were built. A first start
that named the folder through its ``build`` link reran the slice's first
stages and was stopped before global placement; those stages then ran once
more under the folder's own name, with the same outputs, and every later
stage was up to date. The build step took 53 s.

==============================  ==========================================================
Step                            Result
==============================  ==========================================================
``oht_slice`` sign-off          SIGNOFF PASS, 28 checks passed (849 s)
``oht_top`` sign-off            SIGNOFF FAIL, 26 passed: ``slack`` and ``electrical``
                                failed only on their pending rows, under which nothing
                                failed any more; ``goals`` open on the die area (1,699 s)
Power                           pass: idle 11.2%, quarter 33.9% of 56.52 mW, no SRAM
                                enabled in idle
IR drop, workloads and levels   pass: top 0.906% VDD at full load, 1.557% with every gate
                                open; both levels 1.73% VDD at 1.25 times the sign-off drops
Flat timing                     FAIL: setup and hold met at SS, TT and FF in every mode,
                                76 of 42,041 clock-tree pins over 60 ps at SS
Floorplan, four-state, scan     pass
Self-tests                      pass
==============================  ==========================================================

The pending rows ``oht_top:slack`` and ``oht_top:electrical`` were then
removed (commit d753e61), and the top's whole sign-off ran again by
``signoff run signoff/oht_top.toml -j 8 --record`` into
``build/signoff/oht_top_pending``::

    PASS  electrical   19 of 19 items passed, 327 s
    PASS  slack        54 of 54 items passed, 327 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 88003 (at most 70400) [open: ...]
    SIGNOFF OPEN oht_top (not signed off): 28 passed; open: goals; not applicable: frozen,
    antenna, rebuilt, faults, record

=================================  ==============  ==============
Top, sign-off                      Run 39          Run 43
=================================  ==============  ==============
Verdict                            OPEN            OPEN (goals)
Checks passed                      26              28
Setup at SS, worst register (ps)   -18.2           +16.6
Hold at FF (ps)                    +5.9            +0.7
Slew violations                    7               0
Clock slew at TT (ps)              40.2            48.9
Cells                              13,347          15,476
Cell area (um2)                    1,685.6         1,968.4
Power (mW)                         117.09          117.94
IR drop (% of VDD)                 0.911           0.911
Mutants caught                     28 of 30        28 of 30
=================================  ==============  ==============

The sign-off's setup figure of the top reads 0.0 ps: it is the scan lockup
latch ``scan_lockup_0_0`` after ``u_slice3/scan_out[0]``, which borrows to
zero. The worst register path is the received RAM's ``addr_in[0]`` from
``u_trace.state[1]``, +16.6 ps, and the worst hold path ``ev_tready`` to
``u_merge.ev_tdata[61]``, +0.7 ps.

Flat timing, worst at each corner over the three modes::

    FLAT PASS  ss func  setup WNS      0.0 ps ... on 0 endpoints, hold WNS     20.8 ps
    FLAT PASS  tt func  setup WNS     61.6 ps ... on 0 endpoints, hold WNS     11.0 ps
    FLAT PASS  ff func  setup WNS    104.8 ps ... on 0 endpoints, hold WNS      5.3 ps
    SLEW FAIL  ss func  worst clock-tree pin slew   95.2 ps at clkbuf_1_0_1_clk/A, 76 of 42041 pins over 60 ps

Of the 76 pins, 52 lie in the top's tree: ``clkbuf_1_0_1_clk/A`` (the macro
tree's branch to slice 0 and the west RAM's gate) and the inputs of dTIM and
register leaf buffers, which the tree stage's estimate put at 62 ps or less.
Each slice has 6, among them its root buffer's input at 72 ps, 100 um from
its clock pin, as in run 39.

``make signoff`` took about 95 minutes and ended with ``signoff: 9 passed, 2 failed``
(``signoff_top``, ``flat_timing``), with the top's second sign-off and a
CI run on a clean clone running beside it.
