=================================================
Run 50: make signoff from an Empty Build Folder
=================================================

Run 50 is ``make signoff THREADS=8`` at commit ec414c7, in a fresh clone
of the repository with ``build`` linked to an empty folder and
``BUILD_DIR`` set to that folder's path. It built both levels from
synthesis, ran both sign-offs and every own check, and ended
``signoff: 10 passed, 1 failed``; the failed step is ``signoff_top``, which counts OPEN as
failed.

Reproduction
------------

The empty folder gave the release's layouts byte for byte: the slice's
placed, tree-stage and final databases, its final netlist and its timing
views (LEF, the three Liberty views and the netlist view) are those of
run 45, and the top's final database, netlist and DEF those of run 48.
Two slice view files differ in text only: the SPEF view in its ``*DATE``
line, and the SDC view in the order of two pairs of
``set_timing_derate`` lines (the same lines, sorted, match). This is the
difference in the slice's SDC and SPEF views that run 48 left untraced.

Every figure of both sign-offs equals run 49's but the RTL simulation's
wall time.

Steps
-----

==============================  ==========================================================
Step                            Result
==============================  ==========================================================
Build, both levels              passed (7,507 s)
``oht_slice`` sign-off          SIGNOFF PASS, 27 checks passed (1,021 s)
``oht_top`` sign-off            SIGNOFF OPEN, 27 checks passed, ``goals`` open on the die
                                area alone (1,922 s); the step counts OPEN as failed
Power                           pass: idle 11.4% and quarter 34.0% of 56.59 mW, 0 of 15
                                SRAMs enabled in idle over 2,000 cycles (1,400 s)
IR drop, workloads              pass: top 0.921% VDD at full load, 1.557% with every gate
                                open (385 s)
IR drop, levels                 pass: 1.734% VDD and 1.614% VSS at 1.25 times the
                                sign-off drops, 2.296% VDD with every gate open (1 s)
Flat timing                     pass: setup and hold met at SS, TT and FF in every mode,
                                hold +15.0, +10.9 and +5.2 ps; 0 of 42,059 clock-tree
                                pins over 60 ps, worst 57.9 ps at SS at
                                ``u_slice0/clkbuf_leaf_36_clk_root_regs/A`` (869 s)
Floorplan                       pass: SLVT 3.25% of the slice's 32,846 cells and 2.00% of
                                the top's 15,721 (87 s)
Four-state                      pass: 272,055 samples over 3,010 cycles, none unknown
Scan                            pass: 8 chains shifted 160 bits each (314 s)
Self-tests                      pass: each own check failed on its bad case (247 s)
==============================  ==========================================================

Both sign-offs read ``lock`` as not applicable: the lock check compares
the limits with a locked copy kept outside the repository, next to the
working checkout, which a clone elsewhere does not have, so nothing was
compared. ``signoff lock`` in the working checkout passes (0 of 2 locked
files are missing or changed). Run 49 therefore counted 28 passed checks at each
level where this run counts 27.

Top sign-off::

    PASS  slack        54 of 54 items passed, 420 s
    PASS  electrical   19 of 19 items passed, 419 s
    PASS  clocks       24 of 24 items passed, 718 s
    PASS  mutants      2 of 2 items passed, 1779 s
    PASS  drc          3 of 3 items passed, 1916 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        2 of 3 items passed, 0 s
    SIGNOFF OPEN oht_top (not signed off): 27 passed; open: goals; not
    applicable: lock, frozen, antenna, rebuilt, faults, record

Slice sign-off::

    PASS  slack        54 of 54 items passed, 356 s
    PASS  clocks       15 of 15 items passed, 1013 s
    PASS  mutants      2 of 2 items passed, 1008 s
    SIGNOFF PASS oht_slice: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

=================================  ==============  ==============
Sign-off figures                   Slice           Top
=================================  ==============  ==============
Verdict                            PASS            OPEN (goals)
Setup at SS (ps)                   +5.1            0.0 (lockup latch); worst register +11.3
Hold at FF (ps)                    +4.8            +4.6
Port skew at SS (ps)               33.7            28.1
Clock slew at TT (ps)              27.7            45.5
Cell area (um2)                    5,262.5         1,999.6
Utilisation (%)                    48.7            26.4 outside the slices (flow's final report)
Power (mW)                         27.03           118.00
IR drop (% of VDD)                 0.48            0.91
Mutants caught                     26 of 30        28 of 30
=================================  ==============  ==============

Every own check's figures equal run 49's. The self-tests' own FAIL lines in
the log are those of the bad cases, which each check must fail.

Wall time: 3 h 49 min (01:29 to 05:18, ``/usr/bin/time``: 3:49:18). The build step took 7,507 s (125 min) for both levels
from synthesis, while trial runs of the slice's tree (run 51) used up to 6
more threads beside it.
