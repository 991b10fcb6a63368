===============================================
Run 45: Slice Rebuilt with the Routed Tree Slew
===============================================

Run 45 rebuilt the slice by ``make slice-views THREADS=8`` at commit 1ea6142,
in a new release folder that started from a copy of run 41's slice folder.
The stamps hash each input's path, so every stage from scan insertion on
ran again; synthesis was reused. The first passes of the tree and global
route stages, which stopped, are in run 44.

==================================  ===========  ===========  ===========  ===========
Figure, flow's reports              Tree stage   Global       Detailed     Final
                                                 route        route        (after ECO)
==================================  ===========  ===========  ===========  ===========
Setup WNS at SS (ps)                -43.9        -11.9        -0.1         +5.1
Hold WNS at FF (ps)                 +7.6         -0.3         -0.5         +4.7
Clock mean latency at SS (ps)       439.0        460.4        441.2        441.2
Clock-pin slew at SS (ps)           42.6         43.0         41.4         41.4
Cells (no taps or fill)             n/a          n/a          n/a          32,846
Cell area (um2)                     n/a          n/a          n/a          5,262.5
Utilisation (%)                     48.7         48.7         n/a          48.7
==================================  ===========  ===========  ===========  ===========

Run 41's final slice had setup +6.4 ps, hold +5.3 ps, a mean latency of
452.0 ps, 32,939 cells, 5,272.8 um2 and 48.8%. Its global route had setup
-3.1 ps and hold -3.4 ps.

Tree
====

- The tree stage's sizing on the M3 estimate upsized 2 drivers and left 8
  pins over 45 ps in that estimate, among them the clock port's net, which
  the pin buffer then took.
- The clock session of global route upsized 13 drivers in three rounds and
  added no repeater, since no slow net had all its loads far from its
  driver. It left 11 pins over 42 ps on the route's parasitics, worst
  63.3 ps at ``clkbuf_leaf_36_clk_root_regs/A`` (run 41's global route:
  70.4 ps there, routed 60.2 ps).
- The global route stage's repair then missed setup by 11.9 ps on 87
  endpoints, all from ``u_counters.u_drain_arbiter.grant[4]`` to the counter
  entries, and detailed routing brought it to -0.1 ps.

The routed slice, alone at SS with the SPEF of its detailed route, read
**57.9 ps** at its slowest tree pin (``clkbuf_leaf_36_clk_root_regs/A``) and
50.7 ps at the root buffer's input (run 41: 102.7 ps there). Flat timing on
the whole design reads the same pins behind the top's tree (run 47).

Stage times at 8 threads: tree 759 s, global route with the clock session
1,055 s, detailed route 828 s, ECO 507 s, final 112 s, views 107 s.

The slice's sign-off of this build is in run 47 (SIGNOFF PASS, 28 checks).
The flow was returned to that of release 1.2 after run 47, since the top
built on the same stages failed its port skew; this slice is not the
release's.
