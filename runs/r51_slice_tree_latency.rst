======================================
Run 51: Slice Clock-Tree Latency Trial
======================================

Run 51 reads where the slice's clock latency goes and tries one cut: the
balancing delay that every clock path carries in common is taken out at the
tree stage. It is a trial. The release's flow and databases stay those of
runs 45 to 50, whose slice has a mean register latency of 441.2 ps at SS.

Where the Latency Goes
----------------------

The routed slice of run 45 (``build/oht_slice/final``, its SPEF, the SS
corner, the func mode) was read register by register. The tree was walked
from the clock port through buffers and clock gates, and each cell's delay
and each wire's delay were charged to a class by the cell's name.

=========================================================  ===============
Class, mean over the 6,306 registers at SS                 Delay (ps)
=========================================================  ===============
Clock port buffer (``clkport*``)                           23.4
Wires                                                      40.2
Tree buffers of the builder (``clkbuf_*``, ``clkload*``)   207.4
Delay buffers of the builder (``delaybuf_*``)              100.8
Delay buffers of the tree stage (``clkdelay_*``)           32.0
Clock gates (root gate and last-level gates)               36.6
Clones of the slew repair                                  0.8
Mean register latency                                      441.2
=========================================================  ===============

A register's clock passes 14 to 17 cells (14 for 675 registers, 15 for
4,026, 16 for 1,314, 17 for 291). The latest register,
``u_pm.g_state[13].entry[0]`` at 462.3 ps, passes the port buffer, two
root buffers, the stage's delay buffer in front of the root gate, the root
gate, the root gate's first buffer, three delay buffers of the builder,
three tree levels, its last-level gate and two tree levels under it.

Taking each register's delay buffers out of its latency leaves at most
386.8 ps (the classifier's ``s2_payload`` registers, which carry 59.5 ps of
them). Every register carries at least 40 ps of delay buffers (600
registers between 40 and 60 ps, the rest more), so the whole tree stands
later than its slowest branch needs.

Cut at the Tree Stage
---------------------

The trial step (``trim_clock_delay``) runs after the stage's own branch
balance, before the second setup repair and the hold repair. It walks the
tree from the clock port, takes for each tree cell the least delay-buffer
delay on any path below it to a register, latch or macro clock pin, and so
finds the delay that all those paths carry in common. It then takes out
that delay less 5 ps, one delay buffer at a time from the top of the tree
down, removing a buffer where its delay fits in what is still to be taken
out on its paths (6 ps of tolerance). In a run of single-load delay buffers
it removes the one whose driver stands nearest its loads. A removed
buffer's loads go on its input net. The port delays are then read again
from the new register mean.

All three passes ran on run 45's placement (``5_place.odb``, the same
database as in runs 45 and 50) at 6 threads.

=====  ==========================================  ===========================================
Pass   Difference                                  Result at the tree stage
=====  ==========================================  ===========================================
a      builder's dummy loads counted as sinks;     common delay 29.2 ps, 4 buffers out; the
       slew repair after the cut                   slew repair then put 5 split buffers in
                                                   series on the clock port's net: register
                                                   mean 523.6 ps (434.4 before), failed
b      dummy loads left out; slew repair after     common delay 59.0 ps, 13 buffers out; the
       the cut                                     slew repair again split the port's net:
                                                   500.8 ps, failed
c      dummy loads left out; no slew repair        13 buffers out; register mean 434.4 to
       after the cut (the flow repairs the port's  386.2 ps, standard deviation of the
       net at global route, as before)             register arrivals 6.6 to 6.1 ps
=====  ==========================================  ===========================================

The 277 dummy loads that the builder hangs on the tree clock nothing. In
pass a they counted as sinks, and those on nets without a delay buffer
above them held the common delay at 29.2 ps. The slew repair's answer to the port's net
(one slow pin, a driver that cannot grow, loads spread over the die) is to
split the net again and again in series; the flow never runs it on that
net, since the port's buffer goes in after the last slew repair.

Pass c, Routed
--------------

Pass c was taken through global route, detailed route, the ECO and the
final stage with the flow's scripts at 6 threads, in a folder of its own,
and signed off with ``signoff run signoff/oht_slice.toml`` (no record).
Run 45's figures are those of the release slice at 8 threads.

=================================  ==============  ==============
Slice                              Run 45          Run 51, pass c
=================================  ==============  ==============
Mean latency at SS, tree stage     434.9           386.4
Mean latency at SS, global route   460.4           405.9
Mean latency at SS, final          441.2           391.7
Mean latency at TT / FF, final     334.1 / 273.7   297.4 / 244.4
Setup WNS at SS, global route      -11.9           -15.6
Setup WNS at SS, routed            -0.1            -6.2
Setup WNS at SS, final             +5.1            +5.2
Hold WNS at FF, final              +4.7            +5.1
Delay buffers in the tree, final   141             128
Hold buffers, final                3,277           3,311
Cells, final                       32,846          32,859
Cell area (um2), final             5,262.5         5,263.3
Utilisation (%), final             48.7            48.7
Slowest tree pin at SS (ps)        57.9            59.0
Sign-off verdict                   PASS (28)       PASS (29)
Sign-off setup / hold (ps)         +5.1 / +4.8     +7.6 / +5.1
Sign-off clock latency (ps)        441.2           391.7
Sign-off clock skew (ps)           59.0            61.2
Sign-off port skew (ps)            33.7            26.2
Sign-off clock slew at TT (ps)     27.7            34.1
Sign-off clock power (mW)          4.10            4.03
Sign-off power (mW)                27.03           27.02
=================================  ==============  ==============

The flow's figures are from each run's stage reports
(``reports/*_summary.txt``); hold buffers and delay buffers were counted by
instance name (``hold*``, ``delaybuf_*`` and ``clkdelay_*``) in the final
database; the slowest tree pin is the slice's alone, at SS on its final
SPEF, over its 8,089 and 8,076 tree pins (the same pin leads in both, the
root-register leaf buffer ``clkbuf_leaf_36_clk_root_regs/A``). The
sign-off passed 29 checks here against 28 in run 49: run without
``--record``, it also made the ``record`` check (18 of 18 items passed),
which a run with ``--record`` does not make.

The cut takes 49.5 ps from the routed slice's latency at SS with setup,
hold and the sign-off met. It does not change the hold buffers (3,311
against 3,277, within what the thread count alone moves) or the
utilisation: as run 27 found, the hold buffers come from the scan order and
the fast-corner data paths, not from the latency. The clock slew at TT
rose from 27.7 to 34.1 ps where a removed leaf-level delay buffer's 42
registers went on its driver's net, and the slowest tree pin from 57.9 to
59.0 ps against 60 ps.
