=============================================
Run 46: Top Rebuilt with the Routed Tree Slew
=============================================

Run 46 built the top from synthesis on the slice of run 45, in the same
release folder, by ``make top-final THREADS=8`` at commit 1ea6142 (first
pass), ran its ECO stage twice more with the hold mend changed for the top
alone (commit 4578e64), and then ran from the tree stage twice more (commit
ea140ab and after), since the sign-off of each pass failed on one check.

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
top's tree read 53.2 ps at SS on the route's SPEF. The ECO put 35 delay
cells in front of hold endpoints; its setup sizing left a warning
(RSZ-0062) but no failing endpoint.

==================================  ===========  ===========  ===========  ===========
Third pass, flow's reports          Tree stage   Global       Detailed     Final
                                                 route        route        (after ECO)
==================================  ===========  ===========  ===========  ===========
Setup WNS at SS (ps)                0.0          0.0          0.0          0.0
Hold WNS at FF (ps)                 +0.6         -0.9         -4.4         +5.3
Slew violations                     0            0            0            0
Clock-pin slew at SS (ps)           44.2         50.1         53.2         53.2
Clock mean latency at SS (ps)       669.9        697.2        659.5        659.4
Cells (no taps or fill)             15,517       15,733       15,733       15,768
Cell area (um2)                     1,977.2      2,002.4      2,002.4      2,004.7
Utilisation outside slices (%)      26.3         26.4         26.4         26.4
Router DRC markers                  n/a          n/a          0            n/a
==================================  ===========  ===========  ===========  ===========

Stage times of the third pass at 8 threads: tree 310 s, global route with
the clock session and the balance 511 s, detailed route 1,016 s, ECO 841 s,
final 86 s.

The third pass's sign-off failed on port skew again, wider: 11 of 108 port
registers over 50 ps, worst ``slice_bi_valid_q[3]`` at 59.1 ps after the
mean (the 24 other checks that had run passed, slack among them, with the
top's worst register path into slice 3 at +5.0 ps). Flat timing across the
hierarchy then missed setup at SS by 48.1 ps on 165 fabric inputs of slice
3: the delay cell in front of slice 3's clock pin had made the top's hold
repair put an HB4 cell on each of those inputs, which the slice's own hold
cells follow, and the top's view of the slice saw +5.0 ps on the same
paths. No tree pin was over 60 ps (worst 57.9 ps at SS, inside the
slices). The slices are therefore balanced at the tree stage alone, as in
the first pass. A fourth pass that also clocked the RAMs 65 ps after the
mean was stopped at the tree stage once the third pass's port skew showed
that removing chain ends does not bring the port registers in.

Fifth pass: no repeater in front of a port register
===================================================

The tree stage is that of the first pass (no chain end removed, no second
balance after the clock session), and no repeater goes in front of a
register at a port, or in front of a leaf buffer that clocks one: a
register whose output reaches an output port, or whose data an input port
reaches, through at most four logic cells (171 registers, a superset of the
sign-off's 108).

The tree stage kept 211 registers of the placed netlist free of repeaters
and put 32 repeaters for the 21 nets with a pin over 45 ps. The clock
session of global route left 12 pins over 42 ps on the route's parasitics,
the worst 71.4 ps at ``clksplit_95137/A`` on the macro tree's branch to the
expected RAM, which none of its rounds repaired: its driver took no larger
size, and the session puts repeaters only in front of a whole net. After detailed routing the top alone read **60.4 ps** there at SS,
and 48.8 ps at the next pin.

==================================  ===========  ===========  ===========  ===========
Fifth pass, flow's reports          Tree stage   Global       Detailed     Final
                                                 route        route        (after ECO)
==================================  ===========  ===========  ===========  ===========
Setup WNS at SS (ps)                -1.5         -1.5         0.0          0.0
Hold WNS at FF (ps)                 +3.7         +1.3         -4.4         +4.2
Slew violations                     0            1            0            0
Clock-pin slew at SS (ps)           44.2         48.1         41.2         41.2
Clock mean latency at SS (ps)       672.5        700.9        663.3        663.3
Cells (no taps or fill)             15,606       15,658       15,658       15,695
Cell area (um2)                     1,983.2      1,991.8      1,991.8      1,994.1
Utilisation outside slices (%)      26.3         26.4         26.4         26.4
Router DRC markers                  n/a          n/a          0            n/a
==================================  ===========  ===========  ===========  ===========

The ECO put 36 delay cells in front of hold endpoints. Stage times of the
fifth pass at 8 threads: tree 327 s, global route with the clock session
382 s, detailed route 877 s, ECO 809 s, final 89 s. The sign-off and own
checks of this top are run 47: its sign-off failed on port skew again
(62.1 ps on 6 of 108 port registers), and flat timing read 60.4 ps at
``clksplit_95137/A``. The flow was then returned to that of release 1.2
(commit b1f3217).
