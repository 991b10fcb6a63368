==============================================
Run 52: Both Levels on the Trimmed Slice Tree
==============================================

Run 52 takes the tree-stage cut of run 51 through the flow at both levels,
at 8 threads, to see what it does to the top. It is a trial: the flow of
the release does not have the cut. The stage scripts were those of commit
ec414c7 with ``trim_clock_delay`` added to the slice's tree stage as in run
51, pass c. The build ran in a copy of run 50's build folder, mounted at that folder's
path for the run (the stage stamps hash the paths), so that
``make signoff-build`` reran the slice from its tree stage on and the top
from its floorplan on, and found every earlier stage up to date.

================================  ==============  ==============
Figure                            Run 50          Run 52
================================  ==============  ==============
Slice, final: setup / hold (ps)   +5.1 / +4.7     +5.6 / +5.1
Slice, mean latency at SS (ps)    441.2           392.7
Slice, cells                      32,846          32,855
Top, routed: setup / hold (ps)    -26.2 / -3.0    -15.5 / -9.8
Top, final: setup / hold (ps)     0.0 / +5.2      0.0 / +3.1
Top, mean latency at SS (ps)      660.6           612.5
Top, mean latency at TT (ps)      492.6           456.6
Top, clock pin slew at TT (ps)    45.5            39.1
Top, hold buffers                 1,735           1,311
Top, cells                        15,721          15,372
Top, cell area (um2)              1,999.6         1,958.4
Top, utilisation (%)              26.4            26.3
================================  ==============  ==============

Figures are from each level's stage reports (``reports/*_summary.txt``);
the hold buffers were counted by instance name in the final database. The
top's setup of 0.0 ps is the scan lockup latch, which borrows. Stage times
at the top: tree 433 s, global route 725 s, detailed route 1,244 s, ECO
1,156 s.

The top's registers follow the slice: its mean latency fell by 48.1 ps at
SS, and it needed 424 fewer hold buffers and 349 fewer cells.

Flat Timing
-----------

``make flat-timing`` on this build failed::

    FLAT FAIL  ss func  setup WNS -3.2 ps TNS -3.2 ps on 1 endpoints,
               hold WNS 14.4 ps ...
    SLEW PASS  ss func  worst clock-tree pin slew 58.1 ps at
               u_slice0/clkbuf_leaf_36_clk_root_regs/A, 0 of 41917 pins over 60 ps
    FLAT FAIL  ss mbist setup WNS -3.2 ps ...
    FLAT PASS  tt func  setup WNS 0.0 ps ... hold WNS 10.4 ps ...
    FLAT PASS  ff func  setup WNS 45.3 ps ... hold WNS 3.9 ps ...

The one failing endpoint is slice 3's ingress gate enable, from the fabric
port ``fab3_tvalid``: the port's data leave at the register mean (658.0 ps)
plus the 500 ps budget, and the gate's clock arrives at 478.0 ps, so the
path has 244.3 ps for the wires and buffers from the top's port to the gate
and misses by 3.2 ps. It is the path that item 1 of the slice's setup
fixed in run 45, and the slice's own sign-off met it in run 51 (+7.6 ps).
The port's net carries two of the top's hold-mend delay cells in front of
slice 3 (``treemend_27702`` and ``treemend_4948194``, HB1xp67, 29.3 and
50.1 ps at SS), where run 50's final netlist has one
(``treemend_758250``). The tree stage's hold mend put the second one in,
for the hold that the slice's timing view asks at that input, and it costs
the ingress gate, clocked 180.0 ps before the top's register mean, its
setup. The slice's own sign-off does not see it (+7.6 ps in run 51),
since the top's cells are outside it. Before the cut can enter the flow,
the top's hold mend must keep the gate enable's setup margin on that net,
and flat timing must meet this path.

Top Sign-off
------------

``signoff run signoff/oht_top.toml -j 6`` on this build, without
``--record`` and with its own output folder, ended::

    PASS  slack        54 of 54 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  levels       0 of 1 items passed
          fail oht_slice: no run of its own has judged this GDS
    OPEN  goals        2 of 3 items passed (die_area_um2, DR-34)
    FAIL  record       17 of 19 items passed
          fail cell_area_um2: 1958.4, recorded as 1999.6 (within 40)
          fail power_mw: 9.7244, recorded as 118 (within 2.36)
    SIGNOFF FAIL oht_top (not signed off): 27 passed; failed: levels,
    record; open: goals

``levels`` fails because this build's slice was not signed off on its own
(the slice of run 51 was, at 6 threads), and ``record`` because the
figures differ from the release's recorded ones. Port skew read 32.8 ps
(run 50: 28.1 ps), hold +3.1 ps, clock slew at TT 39.2 ps and clock latency
612.5 ps. The power figure of 9.72 mW against the release's 118.00 mW,
almost all of it in the SRAMs (5.10 mW against 113.20 mW), and the IR drop
of 0.26% that follows from it, were not traced; the sign-off's power check
itself passed. No own check but flat timing ran on this build.
