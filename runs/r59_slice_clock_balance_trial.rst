==================================================
Run 59: Slice Clock Balance at 15 ps, Top Trial
==================================================

Run 59 rebuilds the top of run 58 from its global route stage, on run 58's
slices with their clock port repeaters, with one change: the port session
gives a slice one more BUFx4 in front of its clock pin when it stands more
than 15 ps before the register mean, instead of 20 ps (DR-58). It ran at
THREADS 8 in a copy of run 58's build folder, with
``flow/scripts/port_route_top.tcl`` of commit 77144c6 changed in that line
alone. The change is not in the flow.

1. Cause
--------

Run 58 missed flat setup at SS by up to 15.6 ps on 48 fabric bits into
slice 2 (DR-62). Its port session left slice 2 15.2 ps before the mean,
under the 20 ps threshold, where run 57's slice 2 had taken a buffer. The
session's log of run 59 reads::

    block clock round 0: u_slice2/clk registers at 705.1 ps, 15.2 ps before the register mean 720.4 ps
    block clock round 1: u_slice0/clk registers at 713.0 ps, 11.3 ps before the register mean 724.3 ps
    block clock round 1: u_slice1/clk registers at 721.2 ps, 3.0 ps before the register mean 724.3 ps
    block clock round 1: u_slice2/clk registers at 729.5 ps, -5.3 ps before the register mean 724.3 ps
    block clock round 1: u_slice3/clk registers at 716.4 ps, 7.8 ps before the register mean 724.3 ps

2. Results
----------

The table compares run 58's top with run 59's. Flat figures come from
``make flat-timing`` on each build.

==================================  ==================  ==================
Figure                              Run 58              Run 59
==================================  ==================  ==================
Slices given a BUFx4                0, 1 and 3          all four
Hold after the ECO at FF (ps)       +5.3                +5.2
Mean clock latency at SS (ps)       694.6               694.3
Flat setup at SS, fabric bits (ps)  -15.6 (48 bits)     +1.1
Flat hold at SS, TT, FF (ps)        +18.9, +11.5, +5.1  +18.9, +11.5, +5.1
Flat setup at TT, FF (ps)           +13.4, +66.0        +16.2, +68.9
Worst flat clock-tree pin (ps)      57.4                58.6
==================================  ==================  ==================

Every flat check passed at SS, TT and FF in every mode, with no clock-tree
pin over 60 ps. The thinnest fabric bits are ``fab3_tdata[167]`` and
``fab3_tdata[63]`` at +1.1 ps and ``fab2_tdata[368]`` at +1.2 ps at SS.

3. Not Checked
--------------

The top's sign-off of run 59 (``signoff run`` at -j 10, no ``--record``)
read ``SIGNOFF OPEN oht_top: 29 passed; open: goals``, open on the die
area alone, with hold +3.3 ps at FF, below run 57's +4.9 ps and release
1.3's +4.6 ps, and port skew 49.5 ps against 50 ps. Its hold path was not
read. Run 59 is a trial on run 58's build folder, not a ``make
signoff`` from an empty folder, so the combination of the clock port
repeaters and the 15 ps threshold still needs a release run before it can
replace release 1.4's flow. The fabric margin of +1.1 ps rests on a
threshold that was lowered for the one slice that missed, so a release run
may land a slice elsewhere between the two thresholds.
