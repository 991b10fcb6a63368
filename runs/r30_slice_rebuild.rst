=================================
Run 30: Slice Rebuilt for Closure
=================================

Run 30 is the slice built from a clean checkout in an empty build folder
by ``make signoff THREADS=8`` (commit c861457, resumed at 7dd942e after the
ECO stop below), on the RTL of commit abc3ac1, whose only changes after
the freeze are assertions. It carries every fix since run 16: the scan
chains in location order with each 5 um tile grouped by clock branch, the
SLVT ingress gate, the clock gates barred from sizing after balancing, the
clock-slew repair at every pin of the tree, the ECO with slew and
capacitance repair and its second attempt after a pin without access, and
the slice budgets that follow flat timing (fabric inputs -14, -21 and
-38 ps at FF, TT and SS, configuration inputs 670 ps).

The ECO stopped once on a scan enable pin without access::

    Error: eco.tcl, 143 DRT-1231
    eco.sh: attempt 1 stopped on 1 pins without access
    attempt 2: wires of 1 nets with a pin without access removed
    [INFO DRT-0199]   Number of violations = 0.

Its first build of the second attempt named the instance without the
escaped brackets that the database holds, and stopped; the stage was fixed
(commit 7dd942e) and run again. The second attempt does not read the
constraints again, so its own report shows no slack; the final stage and
the sign-off read them.

Sign-off of the whole run (``signoff run signoff/oht_slice.toml``) gave 26
checks passed, with slack and mutants open and the record failing on the
power that run 16 had recorded. Setup at SS passes now, with the ingress
gate's enable among the paths that met. Hold at FF misses by 6.1 ps on two
fabric bits::

    fail hold/func/FF: -0.006072 ns (at least 0), fab_tdata[380] to u_ingress.cell_data[380]$_DFF_P_/D; 2 of 13106 endpoints miss, by 0.008991 ns in all

The fabric inputs' minimum delay of -14 ps at FF needs two delay cells on
each fabric bit, and the ECO's hold repair keeps 20 ps of setup slack,
which those paths do not have.

=================================  ============  ============
Figure                             Run 16        Run 30
=================================  ============  ============
Setup WNS at SS (ps)               -1.7          +5.9
Hold WNS at FF (ps)                +5.2          -6.1
Hold buffers                       3,533         3,342
of them on a scan input            2,338 [1]_    1,569
Cells (no taps or fill)            33,395        32,910
Cell area (um2)                    5,307.4       5,271.1
Utilisation (%)                    49.1          48.8
SLVT share (%)                     2.6           3.4
Mean clock latency at SS (ps)      447.6         452.1
Clock-pin slew at TT (ps)          43.6          28.7
Static IR drop, VDD (%)            0.476         0.476
Power at TT (mW)                   26.39         27.03
Router passes to clean             7             7
=================================  ============  ============

.. [1] At the tree stage of run 16.

The tree's latency was not cut. The balancing that the builder and the
stage add is what lets the gated branches meet at both corners, and the
trial without it (run 29) missed setup by 79.6 ps at the tree stage.
