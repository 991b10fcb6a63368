=============================================
Run 46: Top Rebuilt with the Routed Tree Slew
=============================================

Run 46 built the top from synthesis on the slice of run 45, in the same
release folder, by ``make top-final THREADS=8`` at commit 1ea6142 (first
pass), ran its ECO stage twice more with the hold mend changed for the top
alone (commit 4578e64), and then ran from the tree stage twice more (commit
ea140ab), since the first pass's sign-off failed on port skew.

First pass: tree and global route
=================================

The tree stage put 36 repeaters in front of far clusters of slow pins on the
M3 estimate and left 4 pins over 45 ps there. Its hold mend put 243 delay
cells in front of hold endpoints and left ``ev_tready`` to the event merge's
skid register 9.1 ps short of hold at FF. The clock session of global route
upsized 19 drivers in three rounds, added no repeater (no slow net had all
its loads far from its driver) and left 9 pins over 42 ps on the route's
parasitics, worst 65.4 ps at ``clkrep_21/A``.

After detailed routing the top alone, at SS with the route's SPEF, read
**53.2 ps** at its slowest tree pin (``clkbuf_leaf_57_u_trace.clk_pipe/A``),
and ``clkrep_21/A`` under 42 ps. Run 43 had read 95.2 ps.

First pass: ECO
===============

The event port's budget leaves ``ev_tready`` to the skid registers of the
event merge 49 to 56 ps of setup at SS, and the new tree clocks them
5.4 ps after the reference register at FF. The routed top missed hold by
8.5 ps there, and the ECO's hold repair stopped on RSZ-0064, since the
path's first gates also drive paths with 18 ps of setup. Its delay cells in
front of single endpoint pins asked for 60 ps of setup at the pin.

===========================================  ==========  ==============  =============
ECO's delay cells at single endpoint pins    Delay       Hold WNS at FF  Hold failing
                                             cells       (final, ps)     endpoints
===========================================  ==========  ==============  =============
After hold repair, 60 ps of setup at the     0           -9.0            8
pin (both levels until this run)
After hold repair, 45 ps                     1           -8.9            7
Before and after hold repair, 35 ps (the     36          +2.5            0
top: ``TOP_ECO_MEND_SETUP`` and
``TOP_ECO_MEND_FIRST``)
===========================================  ==========  ==============  =============

At 45 ps the mend took only ``u_merge.skid_word[55]``, whose delay cell
moved hold from -9.0 to +3.0 ps at FF and setup from 55.8 to 25.0 ps at SS;
the other endpoints read under 45 ps inside the ECO, after hold repair had
undone its own changes to their input path, though they read 47.9 to 54.6 ps
on the routed database before the ECO and 48.8 to 52.7 ps in the final
layout. The mend now also runs ahead of hold repair at the top. A setting of
35 ps alone was not run: the stamp recorded the make file's variable, which
the stage's environment did not carry, so the stage was taken as up to date;
the stamp now records the variables that the stage reads. The slice's ECO
keeps 60 ps and no mend ahead of repair; its two reruns gave the same
database, netlist, DEF and views as run 45.

First pass: final top
=====================

==================================  ===========  ===========  ===========  ===========
Figure, flow's reports              Tree stage   Global       Detailed     Final
                                                 route        route        (after ECO)
==================================  ===========  ===========  ===========  ===========
Setup WNS at SS (ps)                0.0          0.0          -2.2         0.0
Hold WNS at FF (ps)                 -8.9         -7.8         -8.5         +2.5
Slew violations                     0            0            0            0
Clock-pin slew at SS (ps)           44.2         48.1         42.5         42.5
Clock mean latency at SS (ps)       672.6        696.8        660.3        660.3
Cells (no taps or fill)             15,425       15,482       15,482       15,519
Cell area (um2)                     1,972.6      1,981.8      1,981.8      1,984.0
Utilisation outside slices (%)      26.3         26.3         26.3         26.3
==================================  ===========  ===========  ===========  ===========

The setup WNS of 0.0 ps is the scan lockup latch, which borrows. Run 42's
final top had hold +0.2 ps, 15,476 cells, 1,968.4 um2 and 26.3%.

Stage times at 8 threads: tree 347 s, global route with the clock session
434 s, detailed route 972 s, ECO 964 s, final 93 s.

The first pass's final top then failed the sign-off's ``clocks`` check on
port skew: three port registers of the backward indications
(``slice_bi_data_q[38]`` and two more) were clocked 54.4 ps after the
register mean at SS, against at most 50 ps. They stand behind two tree-stage
repeaters in a row, the second of them at their cluster's centre, which
adds a stage for no slew. The 24 other checks that had run by then passed
(among them slack, electrical, IR, LVS, routing and the gate-level runs);
the run was stopped before mutants, DRC and goals.

Second pass: chain ends removed
===============================

The tree stage now removes the last repeater of each chain of two or more
in front of a cluster (7 of 36 in this pass); its hold mend left +0.6 ps at
FF. The clock session of global route sized the tree as before. Global
route missed setup by 5.7 ps, and detailed routing by 29.3 ps on the
expected RAM's address, ``u_trace.state[0]`` to ``addr_in[2]``: the RAM was
clocked 639.7 ps after the edge at SS (with the early derate) and the
launching register 708.6 ps (with the late derate), so the RAM no longer
came 50 ps after the register mean. The placement estimate of the tree
stage and of the clock session's database both read the RAM 60 ps after the
register mean. The ECO's sizing could not repair it (RSZ-0062), and the pass
was stopped.

Third pass: RAMs and slices balanced after the clock session
============================================================

The top's clock session (``clock_route_top.tcl``) balances the RAMs and
slices again on the global route's parasitics after it sizes the tree: it
put one delay cell each in front of slices 0, 2 and 3 and none in front of
the RAMs, which the route's parasitics read within 14 ps of their target.
Global route then met setup and missed hold by 0.9 ps.

Its detailed route met setup (the lockup latch's 0.0 ps) and missed hold by
4.4 ps at FF on 10 endpoints before the ECO, and the slowest pin of the
top's tree read 53.2 ps at SS on the route's SPEF.
